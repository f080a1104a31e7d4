#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

CHECK_ENTRY = re.compile(r"\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE) ")
SCAN_DATA_CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD) \((posedge |negedge )?SCD\) ")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$")


class Failure(Exception):
    pass


# SDF PREPARATION
# The kit's scan flop models check SCD against CLK whatever SCE is. In func and bist mode
# scan_en holds SCE low, so SCD is never sampled, and its checks would report the scan chain's
# neighbour flop, often of another clock, as a violation. Those checks are left out of the
# SDF that the simulator reads, and counted.

def is_macro(cell_type):
    return not cell_type.startswith("sg13g2_")


def prepare(args):
    facts = {"cells": 0, "iopath": 0, "interconnect": 0, "timing_checks": 0, "scan_data_checks_removed": 0,
             "macro_instances": 0, "macro_timing_checks": 0, "zero_port_wires": 0, "cell_types": {}}
    cell_type = None
    with open(args.sdf) as source, open(args.out, "w") as out:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("(CELLTYPE "):
                cell_type = stripped.split('"')[1]
                facts["cell_types"][cell_type] = facts["cell_types"].get(cell_type, 0) + 1
                if cell_type != args.design:
                    facts["cells"] += 1
                    if is_macro(cell_type):
                        facts["macro_instances"] += 1
            elif stripped.startswith("(IOPATH ") or stripped.startswith("(COND "):
                facts["iopath"] += stripped.count("(IOPATH ")
            elif stripped.startswith("(INTERCONNECT "):
                facts["interconnect"] += 1
                match = INTERCONNECT.match(line)
                if match is None:
                    raise Failure(f"unparsed INTERCONNECT line: {stripped}")
                values = re.findall(r"-?\d+\.\d+|-?\d+", match.group(3))
                if "." not in match.group(2).replace("\\.", "") and all(float(v) == 0.0 for v in values):
                    facts["zero_port_wires"] += 1
            elif CHECK_ENTRY.match(stripped):
                if SCAN_DATA_CHECK.match(line):
                    facts["scan_data_checks_removed"] += 1
                    continue
                facts["timing_checks"] += 1
                if cell_type is not None and is_macro(cell_type):
                    facts["macro_timing_checks"] += 1
            out.write(line)
    if facts["cells"] == 0 or facts["iopath"] == 0:
        raise Failure(f"{args.sdf} holds no cell delays")
    Path(args.facts).write_text(json.dumps(facts, indent=1, sort_keys=True) + "\n")
    print(f"SDF {args.sdf}: {facts['cells']} cells, {facts['iopath']} delay paths, "
          f"{facts['interconnect']} wires, {facts['timing_checks']} timing checks kept, "
          f"{facts['scan_data_checks_removed']} scan data checks left out")


# VERDICT

def read_annotation(path):
    table = {}
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        try:
            table[words[0]] = [float(word) for word in words[1:]]
        except ValueError:
            raise Failure(f"unparsed line in {path}: {line}")
    for name in ("cells", "iopath", "interconnect", "timingcheck", "parse_errors", "instances", "violations"):
        if name not in table:
            raise Failure(f"{path} has no {name} count, so the annotation was not summarized")
    return table


def read_violations(path, unit_ps):
    rows = []
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise Failure(f"unparsed violation in {path}: {line}")
        try:
            at_ps = float(fields[0]) * unit_ps
        except ValueError:
            raise Failure(f"unparsed violation time in {path}: {line}")
        rows.append((at_ps, fields[1], fields[2], fields[3]))
    return rows


def bench_lines(path):
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    return Path(path).read_text(errors="replace").splitlines()


def bist_summary(lines):
    length = [line for line in lines if line.startswith("BIST length:") or line.startswith("BIST cycles run:")]
    ports = {}
    for line in lines:
        match = re.match(r"BIST PORT (\S+) ops (\d+) signature ([0-9a-fA-Fxz]+)$", line)
        if match:
            ports[match.group(1)] = (int(match.group(2)), match.group(3))
    return length, ports


def verdict(args):
    problems = []
    figures = []
    facts = json.loads(Path(args.facts).read_text())
    annotation = read_annotation(args.annotation)

    # ANNOTATION
    cells_total, cells_matched = annotation["cells"]
    iopath_total, iopath_applied = annotation["iopath"]
    wires_total, wires_applied = annotation["interconnect"]
    checks_total, checks_applied = annotation["timingcheck"]
    annotatable, full, partial, bare = annotation["instances"]
    macros_total, macros_matched, macro_paths, macro_checks = annotation.get("macros", [0, 0, 0, 0])
    if cells_matched != cells_total or cells_total != facts["cells"] + 1:
        problems.append(f"{cells_total - cells_matched:.0f} of {cells_total:.0f} SDF cells found no instance")
    if annotation["parse_errors"][0] != 0:
        problems.append(f"{annotation['parse_errors'][0]:.0f} SDF parse errors")
    if iopath_applied != iopath_total:
        problems.append(f"{iopath_total - iopath_applied:.0f} of {iopath_total:.0f} cell delay paths not annotated")
    wires_left = wires_total - wires_applied
    if wires_left != facts["zero_port_wires"]:
        problems.append(f"{wires_left:.0f} wires not annotated, against {facts['zero_port_wires']} zero-delay "
                        "wires from output pads to ports")
    checks_left = checks_total - checks_applied
    macro_checks_left = facts["macro_timing_checks"] - macro_checks
    if checks_total != facts["timing_checks"]:
        problems.append(f"the simulator read {checks_total:.0f} timing checks of the {facts['timing_checks']} in the SDF")
    if checks_left != macro_checks_left:
        problems.append(f"{checks_left - macro_checks_left:.0f} timing checks of standard cells or pads not annotated")
    if bare != 0 or partial != facts["macro_instances"] or macros_matched != facts["macro_instances"]:
        problems.append(f"{bare:.0f} instances without delays and {partial:.0f} partly annotated, "
                        f"{facts['macro_instances']} macros in the SDF")
    figures.append(f"annotated: {cells_matched:.0f} of {cells_total:.0f} SDF cells, {iopath_applied:.0f} of "
                   f"{iopath_total:.0f} delay paths, {wires_applied:.0f} of {wires_total:.0f} wires, "
                   f"{checks_applied:.0f} of {checks_total:.0f} timing checks, {full:.0f} of {annotatable:.0f} "
                   "instances in full")
    gates = facts["cell_types"].get("sg13g2_slgcp_1", 0)
    figures.append(f"clock gates: {gates} sg13g2_slgcp_1 cells with delays and timing checks from the SDF")
    figures.append(f"not annotated: {wires_left:.0f} zero-delay wires from output pads to ports, "
                   f"{checks_left:.0f} SRAM timing checks of {facts['macro_timing_checks']} "
                   f"({facts['macro_instances']} macros timed at their pins with {macro_paths:.0f} delay paths "
                   f"and {macro_checks:.0f} checks), {facts['scan_data_checks_removed']} scan data checks left out")

    # BENCH
    lines = bench_lines(args.log)
    start = [line for line in lines if line.startswith("CHECKS FROM ")]
    if "SDF BENCH PASS" not in lines:
        errors = [line for line in lines if line.startswith("SDF BENCH ERROR")]
        problems.append("the bench did not pass" + (": " + errors[0] if errors else ""))
    if len(start) != 1:
        raise Failure(f"{args.log} does not say when the checks start")
    checks_from_ps = float(start[0].split()[2])
    figures += [line for line in lines if line.startswith(("records:", "bank words:", "gate_out rises", "rec_clk rises",
                                                             "BIST length", "BIST cycles run"))]

    # TIMING CHECKS
    count, unit_ps = annotation["violations"]
    rows = read_violations(args.violations, unit_ps)
    if len(rows) != count:
        raise Failure(f"{args.violations} holds {len(rows)} violations, the simulator counted {count:.0f}")
    waivers = []
    for text in args.waive:
        checks, _, pattern = text.partition("=")
        if not pattern:
            raise Failure(f"waiver {text} is not CHECK,...=PATTERN")
        waivers.append((set(checks.split(",")), pattern))
    early = []
    waived = []
    judged = []
    for row in rows:
        check = row[3].lstrip("$")
        if row[0] < checks_from_ps:
            early.append(row)
        elif any(check in checks and fnmatch.fnmatchcase(row[1], pattern) for checks, pattern in waivers):
            waived.append(row)
        else:
            judged.append(row)
    figures.append(f"timing checks: {len(judged)} violations from the rst_n release at "
                   f"{checks_from_ps / 1000.0:.3f} ns on, {len(waived)} waived at synchronizers, "
                   f"{len(early)} before the release")
    places = {}
    for row in waived:
        place = row[3] + " " + re.sub(r"\[[0-9]+\]", "", row[1])
        places[place] = places.get(place, 0) + 1
    for place, count in sorted(places.items(), key=lambda item: -item[1]):
        figures.append(f"  waived {count} x {place}")
    for at_ps, instance, cell, check in judged[:10]:
        figures.append(f"  violation {check} at {at_ps / 1000.0:.3f} ns on {instance} ({cell})")
    if judged:
        problems.append(f"{len(judged)} timing-check violations after reset")

    # REFERENCE RUN WITHOUT DELAYS
    if args.reference:
        reference = bench_lines(args.reference)
        if "SDF BENCH PASS" not in reference:
            problems.append(f"the run without delays ({args.reference}) did not pass")
        if args.part == "bist":
            length, ports = bist_summary(lines)
            want_length, want_ports = bist_summary(reference)
            if not ports or not want_ports:
                problems.append("no BIST port counts in the runs")
            if length != want_length:
                problems.append(f"BIST {length} with delays, {want_length} without")
            for port in sorted(set(ports) | set(want_ports)):
                if ports.get(port) != want_ports.get(port):
                    problems.append(f"BIST port {port}: {ports.get(port)} with delays, {want_ports.get(port)} without")
            operations = sum(ops for ops, _ in ports.values())
            figures.append(f"BIST: {len(ports)} SRAM ports, {operations} operations, counts and signatures as "
                           "in the run without delays")

    for line in figures:
        print(line)
    title = f"{args.corner} {args.part}"
    if problems:
        for problem in problems:
            print(f"SDF SIM FAIL: {title}: {problem}")
        return 1
    print(f"SDF SIM PASS: {title}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Timing-annotated simulation: SDF preparation and verdict.")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="leave out the scan data checks and count the SDF")
    step.add_argument("sdf")
    step.add_argument("--out", required=True)
    step.add_argument("--facts", required=True)
    step.add_argument("--design", default="pfp_chip")
    step = commands.add_parser("verdict", help="judge one run")
    step.add_argument("--corner", required=True)
    step.add_argument("--part", choices=("func", "bist"), required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--annotation", required=True)
    step.add_argument("--violations", required=True)
    step.add_argument("--facts", required=True)
    step.add_argument("--reference")
    # The first flop of a two-flop synchronizer takes data from another clock, and both flops of
    # a reset synchronizer take the asynchronous rst_n release, by design.
    step.add_argument("--waive", nargs="*", default=["setup,hold,setuphold=*.stage1_q*",
                                                      "recovery,removal,recrem=*rst*_sync.stage?_q*"])
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else verdict(args)
    except Failure as failure:
        print(f"SDF SIM FAIL: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
