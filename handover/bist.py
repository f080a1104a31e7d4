import argparse
import os
import re

from common import Report, file_time, git_state, load_signoff, sha256

SPREAD_CYCLES = 2
LENGTH_LINE = re.compile(r"^BIST length: (\d+) clk cycles from the rst_n release to sts_done "
                         r"\(release ([\d.]+) ns after clk\)$")


def bench_list(report, text, name):
    match = re.search(rf"\b{name}\s*=\s*'\{{([^}}]*)\}}", text)
    if not match:
        report.fail(f"no '{name}' list in the bench")
    return [float(value) for value in match.group(1).split(",")]


def read_log(report, path):
    try:
        return open(path, errors="replace").read().splitlines()
    except OSError as error:
        report.fail(f"cannot read {path}: {error}")


def verdict(report, path, lines):
    if not any(line.startswith(("BENCH PASS", "BENCH FAIL")) for line in lines):
        report.fail(f"{path} has no verdict")
    errors = [line for line in lines if re.search(r"FAIL|ERROR|Error|error:|[Ff]atal", line)]
    if errors or not any(line.startswith("BENCH PASS") for line in lines):
        report.fail(f"{path} did not pass: {errors[0] if errors else 'no BENCH PASS line'}")


def planted(report, path, lines, fault):
    for line in lines:
        match = re.match(rf"SRAM FAULT \S+\.{re.escape(fault)}\.u_mem (word \d+ bit \d+ stuck at \d)", line)
        if match:
            return match.group(1)
    report.fail(f"{path}: no stuck bit was planted in {fault}")


def lengths(report, path, lines, phases):
    """BIST length printed for each release phase of the bench, in the bench's order."""
    printed = {}
    for line in lines:
        if not line.startswith("BIST length"):
            continue
        match = LENGTH_LINE.match(line)
        if not match:
            report.fail(f"{path}: line not understood: '{line}'")
        phase = float(match.group(2))
        if phase not in phases:
            report.fail(f"{path}: a release {phase:g} ns after clk, which the bench does not list")
        if phase in printed:
            report.fail(f"{path}: two BIST lengths for the release {phase:g} ns after clk")
        printed[phase] = int(match.group(1))
    if not printed:
        report.fail(f"{path} has no 'BIST length' line")
    missing = [f"{phase:g}" for phase in phases if phase not in printed]
    if missing:
        report.fail(f"{path}: BIST lengths for {len(printed)} of the bench's {len(phases)} release phases, "
                    f"none for {', '.join(missing)} ns")
    return [printed[phase] for phase in phases]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder of the check-bist logs")
    parser.add_argument("--faults", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--signoff", required=True, help="report.json, for the clk period")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    report = Report("BIST", args.out)

    # BENCH
    try:
        bench = open(args.bench).read()
    except OSError as error:
        report.fail(f"cannot read {args.bench}: {error}")
    phases = bench_list(report, bench, "phases")
    period = load_signoff(report, args.signoff)["figures"].get("period_clk_ns")
    if not period:
        report.fail(f"{args.signoff} has no period_clk_ns")
    if not os.path.exists(args.netlist):
        report.fail(f"no netlist {args.netlist}")

    # CHECK-BIST LOGS
    files = read_log(report, os.path.join(args.logs, "files.f"))
    if os.path.normpath(args.netlist) not in [os.path.normpath(line.strip()) for line in files]:
        report.fail(f"the logs in {args.logs} are not of {args.netlist}")
    pass_log = os.path.join(args.logs, "bist.log")
    runs = [("+test=bist", pass_log, None)]
    runs += [(f"+test=bist_fault +fault={fault}", os.path.join(args.logs, f"fault_{fault}.log"), fault)
             for fault in args.faults]
    rows = []
    for plusargs, path, fault in runs:
        lines = read_log(report, path)
        if os.path.getmtime(path) < os.path.getmtime(args.netlist):
            report.fail(f"{path} is older than {args.netlist}")
        verdict(report, path, lines)
        if fault:
            rows.append((plusargs, f"pass, sts_err rose ({planted(report, path, lines, fault)})",
                         f"{phases[0]:g} ns", path))
        else:
            rows.append((plusargs, "pass, no mismatch", ", ".join(f"{phase:g}" for phase in phases) + " ns", path))

    # LENGTH OF THE BIST
    cycles = lengths(report, pass_log, read_log(report, pass_log), phases)
    spread = max(cycles) - min(cycles)
    if spread > SPREAD_CYCLES:
        report.fail(f"{pass_log}: BIST lengths {', '.join(map(str, cycles))} cycles differ by {spread}, "
                    f"more than {SPREAD_CYCLES}")
    longest = max(cycles)
    run_us = longest * period / 1000

    report.add(f"BIST run time at {1000 / period:.0f} MHz: {run_us:.2f} us, {longest} clk cycles of {period} ns from the rst_n "
               "release to sts_done")
    report.add(f"BIST length per release phase: {', '.join(map(str, cycles))} cycles "
               f"({', '.join(f'{phase:g}' for phase in phases)} ns after clk), within {spread} of each other")
    report.add(f"Memory BIST simulated on the final netlist, gate level without cell delays: {args.netlist}")
    report.add(f"  sha256 {sha256(args.netlist)}, written {file_time(args.netlist)}")
    report.add(f"  lengths from {pass_log}, written {file_time(pass_log)}")
    report.add()
    report.add(f"{'rst_n released after clk':<26} {'BIST length':>14} {f'at {1000 / period:.0f} MHz':>11}")
    for phase, length in zip(phases, cycles):
        report.add(f"{f'{phase:g} ns':<26} {f'{length} cycles':>14} {f'{length * period / 1000:.2f} us':>11}")
    report.add()
    table = [("run", "verdict", "rst_n released after clk", "log")] + rows
    widths = [max(len(row[column]) for row in table) for column in range(3)]
    for row in table:
        report.add("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[3])
    report.add()
    report.add("The pass run prints one BIST length for each release of rst_n. It counts whole clk periods")
    report.add("from the release to the first rising clk at which the bench sees sts_done, and drops the")
    report.add(f"fraction. The lengths must agree within {SPREAD_CYCLES} cycles. Each release after the first "
               "follows a BIST cut")
    report.add("short by a return to func mode. A fault run releases rst_n once, and its verdict is a pass only")
    report.add("if sts_err rose.")
    report.add()
    report.add(f"built at {git_state(report)}")
    report.passed(f"{len(rows)} runs, {longest} cycles, {run_us:.2f} us")


if __name__ == "__main__":
    main()
