#!/usr/bin/env python3
"""Endpoint slack by path class, from the timing facts of a sign-off run."""
import argparse
import pathlib
import re
import sys

# PATH CLASSES
# The first class whose test holds takes the endpoint. Each test sees the check type, the endpoint
# pin and the startpoint pin.
SRAM = r"u_core\.u_(edge[01]|bank_\w+|ring)\.u_mem/"
CROSSING_STARTS = (r"u_core\.u_fe_capture\.", r"u_core\.u_spi_target\.cmd_",
                   r"u_core\.u_reg_file\.(ack_q|rdata_q|soft_reset_q)")
CROSSING_DOMAINS = (r"u_core\.u_fe_capture\.", r"u_core\.u_spi_target\.", r"u_core\.u_spi_target\.")


def crossing(end, start):
    for start_pattern, own_domain in zip(CROSSING_STARTS, CROSSING_DOMAINS):
        if re.match(start_pattern, start) and not re.match(own_domain, end):
            return True
    return bool(re.match(r"u_core\.u_reg_file\.(ack_q|rdata_q)", start) and re.match(r"u_core\.u_spi_target\.", end))


CLASSES = [
    ("reset release", lambda kind, end, start: kind in ("recovery", "removal")),
    ("spi_miso", lambda kind, end, start: end == "spi_miso"),
    ("other ports", lambda kind, end, start: "/" not in end or "/" not in start),
    ("SRAM read into its register", lambda kind, end, start: re.match(SRAM, start)),
    ("bank update into SRAM pins", lambda kind, end, start: re.match(r"u_core\.u_bank_\w+\.u_mem/[AB]_DIN", end)),
    ("SRAM writes (address, data, enables)", lambda kind, end, start: re.match(SRAM, end)),
    ("bank update registers", lambda kind, end, start: re.match(r"u_core\.u_profile_\w+\.", end)),
    ("crossings", lambda kind, end, start: crossing(end, start)),
    ("solver divider step", lambda kind, end, start: re.match(r"u_core\.u_lsq_solver\.u_div_\w+\.", end)
        and re.match(r"u_core\.u_lsq_solver\.u_div_\w+\.", start)),
    ("solver products and loads", lambda kind, end, start: re.match(r"u_core\.u_lsq_solver\.", end)),
    ("residual multiply (replay)", lambda kind, end, start: re.match(r"u_core\.u_replay\.", end)),
    ("detector", lambda kind, end, start: re.match(r"u_core\.u_env_detect\.", end)),
    ("regression sums", lambda kind, end, start: re.match(r"u_core\.u_regress_acc\.", end)),
    ("memory BIST", lambda kind, end, start: re.match(r"u_core\.u_mbist\.", end)),
    ("other clk paths", lambda kind, end, start: True),
]


def read_slacks(facts, side):
    rows = []
    for number, line in enumerate(facts.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) != 7:
            sys.exit(f"TIMING CLASSES FAIL: {facts}:{number} has {len(fields)} fields")
        kind, slack, end, start = fields[2], float(fields[4]), fields[5], fields[6]
        rows.append((kind, slack, end, start))
    return rows


def classify(rows):
    table = {name: [] for name, _ in CLASSES}
    for kind, slack, end, start in rows:
        pin = end.rsplit("/", 1)[0] if "/" in end else end
        owner = start.rsplit("/", 1)[0] if "/" in start else start
        for name, test in CLASSES:
            if test(kind, end, start):
                table[name].append((slack, pin, owner))
                break
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with its timing group")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    parser.add_argument("--near", type=float, default=0.0, help="also count endpoints below this slack (ns)")
    args = parser.parse_args()

    for mode in args.modes:
        for corner in args.corners:
            facts = pathlib.Path(args.signoff) / "timing" / mode / corner / "sta.tsv"
            if not facts.is_file():
                sys.exit(f"TIMING CLASSES FAIL: no timing facts at {facts}")
            side = "min" if corner.startswith("fast") else "max"
            check = "hold" if side == "min" else "setup"
            rows = read_slacks(facts, side)
            if not rows:
                sys.exit(f"TIMING CLASSES FAIL: no {side} slack in {facts}")
            print(f"{mode} {corner} ({check}, {len(rows)} endpoints)")
            print(f"  {'class':<38} {'wns_ns':>8} {'tns_ns':>9} {'failing':>7} {'near':>5}  worst path")
            for name, ends in classify(rows).items():
                if not ends:
                    continue
                ends.sort()
                wns = ends[0][0]
                tns = sum(slack for slack, _, _ in ends if slack < 0)
                failing = sum(1 for slack, _, _ in ends if slack < 0)
                near = sum(1 for slack, _, _ in ends if slack < args.near)
                worst = f"{ends[0][2]} to {ends[0][1]}"
                print(f"  {name:<38} {wns:8.3f} {tns:9.3f} {failing:7d} {near:5d}  {worst}")
            print()


if __name__ == "__main__":
    main()
