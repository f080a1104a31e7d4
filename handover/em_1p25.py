import argparse
import re

from common import Report, git_state

SCALE = 1.25
SHARE = 70
BALANCE = 0.02
FIRST_LAYER = "Metal1"
LAST_LAYER = "TopMetal2"

NET_LINE = re.compile(r"^(\w+): (\d+) segments, (\d+) cell pin segments not judged, (\d+) pad pin and "
                      r"(\d+) macro pin shapes$")
SCALE_LINE = re.compile(r"^current at ([\d.]+) times the run's power, against (\d+)% of the DC limit$")
TABLE_HEAD = re.compile(r"^layer\s+ratio\s+worst$")
ROW = re.compile(r"^(\w+(?: macro pin| \w+ pad feed)?|pad pin shapes)\s+(\d+\.\d+|inf)  (.+)$")
EMPTY_ROW = re.compile(r"^(\w+)\s+-  (no grid segment on this layer.*)$")
FEEDS_HEAD = re.compile(r"^pad feeds at ([\d.]+) times the run's power, each against the narrower of its strap "
                        r"and the pad's own supply pin$")
FEED = re.compile(r"^  (\S+)\s+(\w+) (\w+) \(([-\d.]+), ([-\d.]+)\)\s+([\d.]+) mA  strap ([\d.]+) um ([\d.]+) mA  "
                  r"pad pin ([\d.]+) um ([\d.]+) mA  ratio (\d+\.\d+|inf)$")
BALANCE_LINE = re.compile(r"^(\w+): ([\d.]+) mA fed at (\d+) source points in the run, ([\d.]+) mA from its "
                          r"([\d.]+) mW at ([\d.]+) V$")
NOTES = ("A pad's current is the sum over the grid segments that leave its source nodes, the grid nodes of the",
         "feed layer within half a strap width of the source point in the sign-off configuration.",
         "The pad cell's own metal behind its supply pin is the kit's and is not judged.")


def tech_layers(report, path):
    """Routing and cut layers of the technology LEF from the first to the last judged layer, bottom up."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        report.fail(f"cannot read {path}: {error}")
    layers = []
    name = None
    for line in lines:
        words = line.split("#", 1)[0].replace(";", " ").split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
        elif name and words[:1] == ["TYPE"] and words[1] in ("ROUTING", "CUT"):
            layers.append((name, words[1]))
        elif name and words[:2] == ["END", name]:
            name = None
    names = [layer for layer, _ in layers]
    if FIRST_LAYER not in names or LAST_LAYER not in names:
        report.fail(f"{path} lacks {FIRST_LAYER} or {LAST_LAYER}")
    return layers[names.index(FIRST_LAYER):names.index(LAST_LAYER) + 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="output of checks/current_density.py")
    parser.add_argument("--status", required=True, type=int, help="its exit status")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that the check read")
    parser.add_argument("--ir", required=True, help="grid analysis folder that the check read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    report = Report("EM 1.25", args.out)

    # CHECK OUTPUT
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        report.fail(f"cannot read {args.log}: {error}")
    nets, rows, empty, feeds, balance = [], {}, {}, [], []
    verdict = scale = feed_scale = None
    section = None
    for number, line in enumerate(lines, 1):
        if section is None and NET_LINE.match(line):
            nets.append(NET_LINE.match(line).groups())
        elif SCALE_LINE.match(line):
            scale = SCALE_LINE.match(line).groups()
        elif TABLE_HEAD.match(line):
            section = "table"
        elif FEEDS_HEAD.match(line):
            section, feed_scale = "feeds", float(FEEDS_HEAD.match(line).group(1))
        elif section == "table" and EMPTY_ROW.match(line):
            empty[EMPTY_ROW.match(line).group(1)] = EMPTY_ROW.match(line).group(2)
        elif section == "table" and ROW.match(line):
            match = ROW.match(line)
            rows[match.group(1)] = (float(match.group(2)), match.group(3))
        elif section == "feeds" and FEED.match(line):
            feeds.append(FEED.match(line).groups())
        elif section == "feeds" and (line in NOTES or BALANCE_LINE.match(line)):
            if BALANCE_LINE.match(line):
                balance.append(BALANCE_LINE.match(line).groups())
        elif line.startswith("CURRENT DENSITY "):
            verdict = line
        else:
            report.fail(f"{args.log}:{number}: line not understood: '{line}'")
    if verdict is None:
        report.fail(f"{args.log} has no verdict of the check")
    if verdict != "CURRENT DENSITY PASS" or args.status != 0:
        report.fail(f"the check did not pass (exit {args.status}): {verdict}")
    if not scale or float(scale[0]) != SCALE or int(scale[1]) != SHARE or feed_scale != SCALE:
        report.fail(f"the check judged {scale or 'an unstated'} (times the power, percent of the DC limit), "
                    f"not {SCALE:g} and {SHARE}")
    net_names = {net[0] for net in nets}
    if net_names != {"VDD", "VSS"} or {entry[0] for entry in balance} != net_names:
        report.fail("the check output lacks one of the rails VDD and VSS, or its feed balance")

    # EVERY LAYER, VIA LAYER AND PAD CONNECTION
    layers = tech_layers(report, args.lef)
    missing = [name for name, _ in layers if name not in rows and name not in empty]
    if missing:
        report.fail(f"no row for {', '.join(missing)}")
    pad_rows = sorted(name for name in rows if name.endswith(" pad feed"))
    for net in sorted(net_names):
        classes = [name for name in pad_rows if name.startswith(f"{net} ")]
        own = [feed for feed in feeds if feed[1] == net]
        if not classes or not own:
            report.fail(f"no pad feed row or no pad line for {net}")
        for name in classes:
            layer = name.split()[1]
            worst_pad = max((float(feed[10]) for feed in own if feed[2] == layer), default=None)
            if worst_pad is None or abs(worst_pad - rows[name][0]) > 0.0005:
                report.fail(f"the {name} row reads {rows[name][0]:.3f}, its pads at most {worst_pad}")
    macro_rows = [name for name in rows if name.endswith(" macro pin")]
    known = {name for name, _ in layers} | set(pad_rows) | set(macro_rows) | {"pad pin shapes"}
    unknown = [name for name in rows if name not in known]
    if unknown:
        report.fail(f"rows of layers outside {FIRST_LAYER} to {LAST_LAYER}: {', '.join(unknown)}")
    for net, fed_ma, count, run_ma, _, _ in balance:
        if abs(float(fed_ma) - float(run_ma)) > BALANCE * float(run_ma):
            report.fail(f"{net}: {fed_ma} mA fed at the pads, but {run_ma} mA drawn in the run")

    # EXCERPT
    worst = max(rows, key=lambda name: rows[name][0])
    ratio = {name: value for name, (value, _) in rows.items()}
    report.add(f"worst {worst} at {ratio[worst]:.3f} of the allowed current ({ratio[worst] * SHARE / 100:.1%} of the "
               f"DC limit), currents at {SCALE:g} times peak power against {SHARE}% of the DC limit")
    wires = [name for name, kind in layers if kind == "ROUTING"]
    vias = [name for name, kind in layers if kind == "CUT"]
    for title, names in (("wires", wires), ("vias", vias)):
        text = ", ".join(f"{name} {ratio[name]:.3f}" for name in names if name in ratio)
        bare = [name for name in names if name not in ratio]
        if bare:
            text += f"; no grid segment outside pin shapes on {', '.join(bare)}"
        report.add(f"{title}: {text}")
    report.add("pad connections: " + ", ".join(f"{name.rsplit(' pad feed', 1)[0]} {ratio[name]:.3f} "
                                               f"({rows[name][1].split()[0]})" for name in pad_rows))
    report.add("macro pins: " + (", ".join(f"{name.split()[0]} {ratio[name]:.3f}" for name in macro_rows) or "none"))
    report.add(f"layout {args.def_file}, currents from {args.ir}")
    report.add(f"check: {verdict} (exit {args.status}), output in {args.log}")
    report.add()

    # TABLE BY LAYER
    report.add(f"The worst segment of each layer and via layer at {SCALE:g} times peak power, against {SHARE}% of its")
    report.add("DC limit in the technology LEF, and the current fed at each supply pad, from the project's")
    report.add("current-density check. The currents are those of the sign-off's power-grid analysis, scaled")
    report.add("by the check.")
    report.add()
    report.add(f"{'layer':<26} {'of allowed':>10} {'of DC limit':>12}  worst")
    groups = [("wires", wires), ("vias", vias), ("pad connections", pad_rows + ["pad pin shapes"]),
              ("macro pins", macro_rows)]
    for title, names in groups:
        report.add(title)
        for name in names:
            if name in rows:
                report.add(f"  {name:<24} {ratio[name]:10.3f} {ratio[name] * SHARE / 100:12.1%}  {rows[name][1]}")
            elif name in empty:
                report.add(f"  {name:<24} {'-':>10} {'-':>12}  {empty[name]}")
    report.add()

    # PADS
    report.add(f"{'pad':<14}  {'rail':<4}  {'feed layer':<10}  {'current':>10}  {'strap limit':>21}  "
               f"{'pad pin limit':>21}  {'of allowed':>10}")
    for pad, net, layer, _, _, current, strap, strap_ma, pin, pin_ma, share in feeds:
        report.add(f"{pad:<14}  {net:<4}  {layer:<10}  {current + ' mA':>10}  {f'{strap_ma} mA ({strap} um)':>21}  "
                   f"{f'{pin_ma} mA ({pin} um)':>21}  {float(share):10.3f}")
    report.add()
    report.add("A pad's current is what the grid analysis feeds at its source point, summed over the grid")
    report.add("segments that leave the source nodes there. It is judged against the strap at the point and")
    report.add("against the pad's own supply pin shape on that layer, whichever is narrower. The pad cell's")
    report.add("own metal behind its supply pin is the kit's and is not judged here. The pad pin shapes row")
    report.add("is the grid analysis's current inside the pads' pin shapes, which is near zero because each")
    report.add("rail is fed at the source points on its straps.")
    for net, fed_ma, count, run_ma, watts, volts in balance:
        report.add(f"{net}: {fed_ma} mA fed at {count} pads in the run, against {run_ma} mA from its {watts} mW "
                   f"at {volts} V")
    for net, segments, attachments, pad_pins, macro_pins in nets:
        report.add(f"{net}: {segments} segments, {attachments} cell pin segments not judged, "
                   f"{pad_pins} pad pin and {macro_pins} macro pin shapes")
    report.add(f"built at {git_state(report)}")

    # VERDICT
    over = [f"{name} {value:.3f}" for name, value in ratio.items() if value > 1.0]
    if over:
        report.fail(f"over the limit: {', '.join(over)}")
    report.passed(f"worst {worst} {ratio[worst]:.3f} of the allowed")


if __name__ == "__main__":
    main()
