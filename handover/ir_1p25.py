import argparse
import csv
import math
import os
import re

from common import Report, git_state, load_signoff, signoff_identity

SCALE = 1.25
LIMIT_PCT = 2.0
NOMINAL_V = 1.2
WORST_NODES = 5
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def log_fields(report, path):
    try:
        text = open(path).read()
    except OSError as error:
        report.fail(f"cannot read {path}: {error}")
    fields = {}
    for key in ("Net", "Corner", "Total power", "Supply voltage", "Worstcase IR drop"):
        match = re.search(rf"^{key}\s*:\s*(\S+)", text, re.M)
        if match:
            fields[key] = match.group(1)
    return fields


def read_nodes(report, path):
    try:
        rows = list(csv.reader(open(path)))
    except OSError as error:
        report.fail(f"cannot read {path}: {error}")
    if not rows or [cell.strip() for cell in rows[0]] != HEADER:
        report.fail(f"{path}: unexpected header {rows[0] if rows else 'none'}")
    nodes = []
    for number, row in enumerate(rows[1:], 2):
        try:
            instance, _, layer, x, y, volts = row
            node = (float(volts), instance, layer, float(x), float(y))
            if not all(math.isfinite(value) for value in (node[0], node[3], node[4])):
                raise ValueError
            nodes.append(node)
        except ValueError:
            report.fail(f"{path}:{number}: cannot read '{','.join(row)}'")
    if not nodes:
        report.fail(f"{path}: the rail has no nodes")
    return nodes


def corner_of(report, signoff_dir, signoff):
    """The corner of the power run whose instance powers load the grid."""
    total = [item["text"] for item in signoff["checks"].get("power", {}).get("items", []) if item["name"] == "total"]
    stated = re.search(r"corner (\S+)", total[0]) if total else None
    power_tcl = os.path.join(signoff_dir, "power", "power.tcl")
    try:
        parasitics = re.search(r"parasitics/(\S+)\.spef", open(power_tcl).read())
    except OSError:
        parasitics = None
    if not stated and not parasitics:
        report.fail(f"no corner in the power check of report.json nor in {power_tcl}")
    if stated and parasitics and stated.group(1) != parasitics.group(1):
        report.fail(f"the power check names {stated.group(1)}, but {power_tcl} reads {parasitics.group(1)} parasitics")
    return (stated or parasitics).group(1), total[0] if total else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--ir", help="folder with NET.voltage.csv and NET.log, by default the output's ir/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    ir_dir = args.ir or os.path.join(args.signoff, "ir")
    report = Report("IR 1.25", args.out)

    # PROVENANCE
    report_path = os.path.join(args.signoff, "report.json")
    signoff = load_signoff(report, report_path)
    identity, _ = signoff_identity(report, report_path, signoff)
    corner, power_text = corner_of(report, args.signoff, signoff)
    power_mw = signoff["figures"].get("power_mw")
    if power_mw is None:
        report.fail(f"{report_path} has no power_mw figure")

    # RAILS
    rails = {}
    for net in ("VDD", "VSS"):
        log = log_fields(report, os.path.join(ir_dir, f"{net}.log"))
        nodes = read_nodes(report, os.path.join(ir_dir, f"{net}.voltage.csv"))
        rails[net] = (log, nodes)
    supply_text = rails["VDD"][0].get("Supply voltage")
    nominal = float(supply_text) if supply_text else NOMINAL_V
    results = {}
    for net, (log, nodes) in rails.items():
        ground = net == "VSS"
        nodes.sort(key=lambda node: (-node[0] if ground else node[0], node[1]))
        drop = nodes[0][0] if ground else nominal - nodes[0][0]
        results[net] = (drop, drop / nominal * 100.0, log, nodes)

    report.add(f"{'rail':<5} {'measured at peak':>19} {'at ' + format(SCALE, 'g') + ' times peak':>19} "
               f"{'of the 2% limit':>16}")
    for net, (drop, percent, _, _) in results.items():
        report.add(f"{net:<5} {drop * 1000:8.2f} mV {percent:6.3f}% {drop * SCALE * 1000:8.2f} mV "
                   f"{percent * SCALE:6.3f}% {percent * SCALE / LIMIT_PCT:16.1%}")
    report.add(f"The second figure is scaled, not measured. The grid is linear, so it is the measured drop times {SCALE:g}.")
    report.add(f"peak power {power_mw:.2f} mW, corner {corner}, supply {nominal:g} V, "
               f"sign-off output {args.signoff}")
    report.add()
    report.add("Static IR drop per rail as the sign-off's power-grid analysis measured it at the workload's peak")
    report.add(f"power, and the same drop at {SCALE:g} times peak power.")
    report.add(f"peak power: {power_mw:.2f} mW ({power_text or 'power check of report.json'})")
    core_power = rails["VDD"][0].get("Total power")
    if core_power:
        report.add(f"  power loaded into the grid analysis: {float(core_power) * 1000:.1f} mW (ir/VDD.log), "
                   "the pads' own current left out")
    report.add(f"corner: {corner} (instance powers of the power run); the grid solver's own corner is "
               f"'{rails['VDD'][0].get('Corner', 'not given')}' (ir/VDD.log)")
    report.add(f"supply: {nominal:g} V " + ("(ir/VDD.log)" if supply_text else "(nominal, the log gives none)"))
    report.add(f"built at {git_state(report)}")
    for line in identity:
        report.add(line)
    report.add(f"  voltages read from {ir_dir}")

    # WORST NODES
    for net, (drop, _, _, nodes) in results.items():
        report.add()
        tied = sum(1 for node in nodes if node[0] == nodes[0][0])
        report.add(f"{net}: {len(nodes)} nodes, the {WORST_NODES} worst in name order among equals "
                   f"({tied} at {nodes[0][0]:.6f} V)")
        report.add(f"  {'instance':<28} {'layer':<8} {'x (um)':>10} {'y (um)':>10} {'voltage (V)':>12}")
        for volts, instance, layer, x, y in nodes[:WORST_NODES]:
            report.add(f"  {instance:<28} {layer:<8} {x:10.2f} {y:10.2f} {volts:12.6f}")

    # VERDICT
    over = [f"{net} {percent * SCALE:.3f}%" for net, (_, percent, _, _) in results.items()
            if percent * SCALE > LIMIT_PCT]
    if over:
        report.fail(f"scaled drop over {LIMIT_PCT:g}%: {', '.join(over)}")
    for net, (drop, _, log, _) in results.items():
        stated = log.get("Worstcase IR drop")
        if stated is None:
            report.fail(f"ir/{net}.log gives no worst-case drop")
        if abs(float(stated) - drop) > max(0.006 * float(stated), 2e-5):
            report.fail(f"{net}: the voltages give {drop * 1000:.2f} mV, but the log states {float(stated) * 1000:.2f} mV")
    report.passed()


if __name__ == "__main__":
    main()
