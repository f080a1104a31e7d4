import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
import traceback
from collections import defaultdict

import klayout.db as kdb
import klayout.rdb as rdb

import antenna_deck

MARGIN = 1.10               # ratios up to 10% over the kit's limit may stand, and are listed
BUCKET_UM = 50.0
CLASSES = ["sram", "pad", "clock", "signal", "unplaced"]

METAL_STEPS = [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"),
               ("Metal4", "sum_m1_m4"), ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"),
               ("TopMetal2", "sum_m1_tm2")]
VIA_STEPS = [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
             ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]
RULES = [(f"Ant.b_{name}", name, tag, "metal") for name, tag in METAL_STEPS] + \
        [(f"Ant.d_{name}", name, tag, "via") for name, tag in VIA_STEPS]

# Conductors from gate poly up, for tracing a gate to the pin labels of its own cell
STACK = [(5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0),
         (67, 0), (125, 0), (126, 0), (133, 0), (134, 0)]
METALS = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]
LABEL_PURPOSE = 25

DEF_ORIENTATIONS = {"N": kdb.DTrans.R0, "W": kdb.DTrans.R90, "S": kdb.DTrans.R180, "E": kdb.DTrans.R270,
                    "FS": kdb.DTrans.M0, "FW": kdb.DTrans.M45, "FN": kdb.DTrans.M90, "FE": kdb.DTrans.M135}


class CheckError(Exception):
    pass


# KIT LIMITS
def kit_limits(path):
    try:
        rules = json.load(open(path))["drc_rules"]
        return float(rules["Ant_b"]), float(rules["Ant_d"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read Ant_b and Ant_d from {path}: {error}")


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        macro = None
        for line in lines:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0].upper()
            if key == "MACRO":
                macro = {"name": words[1], "class": "", "size": None, "origin": (0.0, 0.0)}
            elif macro is None:
                continue
            elif key == "CLASS" and not macro["class"]:
                macro["class"] = words[1].upper()
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                if macro["size"] is None:
                    raise CheckError(f"{path}: macro {macro['name']} has no SIZE")
                macros[macro["name"]] = macro
                macro = None
    return macros


# DEF
def def_sections(path, wanted):
    """Statements of the wanted sections, as word lists, read line by line."""
    sections = {name: [] for name in wanted}
    header = {}
    section = None
    words = []
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                first = stripped.split(" ", 1)[0]
                if first in wanted:
                    section = first
                elif first in ("UNITS", "DIEAREA"):
                    header[first] = stripped
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            words.extend(stripped.split())
            if stripped.endswith(";"):
                words[-1] = words[-1][:-1]
                if words and words[-1] == "":
                    words.pop()
                sections[section].append(words)
                words = []
    return header, sections


def read_def(path):
    header, sections = def_sections(path, ("COMPONENTS", "NETS"))
    units_match = re.search(r"MICRONS\s+(\d+)", header.get("UNITS", ""))
    die_match = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", header.get("DIEAREA", ""))
    if not units_match or len(die_match) < 2:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    units = float(units_match.group(1))
    corners = [(int(x) / units, int(y) / units) for x, y in die_match]
    die = kdb.DBox(min(x for x, _ in corners), min(y for _, y in corners),
                   max(x for x, _ in corners), max(y for _, y in corners))

    components = {}
    for words in sections["COMPONENTS"]:
        if words[0] != "-":
            continue
        if "(" not in words:
            continue                # unplaced component
        start = words.index("(")
        try:
            components[words[1]] = (words[2], int(words[start + 1]) / units, int(words[start + 2]) / units,
                                    words[start + 4])
        except (IndexError, ValueError):
            raise CheckError(f"{path}: component line does not parse: {' '.join(words[:12])}")
    if not components:
        raise CheckError(f"{path}: no placed components")

    pin_nets = {}
    clock_nets = set()
    for words in sections["NETS"]:
        if words[0] != "-":
            continue
        net = words[1]
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                instance, pin = words[index + 1], words[index + 2]
                if instance != "PIN":
                    pin_nets[(instance, pin)] = net
                index += 4
            else:
                index += 1
        if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
            clock_nets.add(net)
    if not pin_nets:
        raise CheckError(f"{path}: no net connections")
    return die, components, pin_nets, clock_nets


def placement(macro, x, y, orient):
    """Transformation from the macro's own coordinates to the die."""
    if orient not in DEF_ORIENTATIONS:
        raise CheckError(f"unknown orientation {orient}")
    width, height = macro["size"]
    left, bottom = -macro["origin"][0], -macro["origin"][1]
    rotation = kdb.DTrans(DEF_ORIENTATIONS[orient])
    box = rotation * kdb.DBox(left, bottom, left + width, bottom + height)
    return kdb.DTrans(x - box.left, y - box.bottom) * rotation


class Placements:
    def __init__(self, components, macros):
        self.buckets = defaultdict(list)
        self.missing = set()
        for name, (master, x, y, orient) in components.items():
            macro = macros.get(master)
            if macro is None:
                self.missing.add(master)
                continue
            trans = placement(macro, x, y, orient)
            width, height = macro["size"]
            left, bottom = -macro["origin"][0], -macro["origin"][1]
            box = trans * kdb.DBox(left, bottom, left + width, bottom + height)
            entry = (name, master, macro["class"], box, trans)
            for bx in range(int(box.left // BUCKET_UM), int(box.right // BUCKET_UM) + 1):
                for by in range(int(box.bottom // BUCKET_UM), int(box.top // BUCKET_UM) + 1):
                    self.buckets[(bx, by)].append(entry)

    def at(self, box):
        """Components that hold the whole marker box, smallest first."""
        center = box.center()
        found = [entry for entry in self.buckets.get((int(center.x // BUCKET_UM), int(center.y // BUCKET_UM)), [])
                 if entry[3].contains(box.p1) and entry[3].contains(box.p2)]
        return sorted(found, key=lambda entry: entry[3].area())


# PIN TRACING
class PinTracer:
    """Names the pin of a cell that a gate hangs from, by extracting the cell's own nets."""

    def __init__(self, gds):
        self.layout = kdb.Layout()
        try:
            self.layout.read(gds)
        except RuntimeError as error:
            raise CheckError(f"cannot read {gds}: {error}")
        self.nets = {}

    def extract(self, master):
        if master in self.nets:
            return self.nets[master]
        cell = self.layout.cell(master)
        if cell is None:
            self.nets[master] = None
            return None
        layout = self.layout
        extractor = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, cell, []))
        layers = [extractor.make_layer(layout.layer(*layer), f"{layer[0]}_{layer[1]}") for layer in STACK]
        for layer in layers:
            extractor.connect(layer)
        for lower, upper in zip(layers, layers[1:]):
            extractor.connect(lower, upper)
        for layer, region in zip(STACK, layers):
            if layer in METALS:
                label = layout.layer(layer[0], LABEL_PURPOSE)
                extractor.connect(region, extractor.make_text_layer(label, f"{layer[0]}_label"))
        extractor.extract_netlist()
        self.nets[master] = (extractor, layers[0])
        return self.nets[master]

    def instance_at(self, top, box):
        """The cell of the GDS that holds a marker that no DEF component holds."""
        cell = self.layout.cell(top)
        if cell is None:
            return None
        search = box.to_itype(self.layout.dbu)
        holders = [instance for instance in cell.each_overlapping_inst(search)
                   if instance.bbox().contains(search.p1) and instance.bbox().contains(search.p2)]
        for instance in sorted(holders, key=lambda instance: instance.bbox().area()):
            if self.pin(instance.cell.name, instance.dcplx_trans.inverted() * kdb.DPolygon(box)) is not None:
                return instance.cell.name, instance.dcplx_trans
        return None

    def pin(self, master, local_polygon):
        found = self.extract(master)
        if found is None:
            return None
        extractor, poly = found
        shape = local_polygon.to_itype(self.layout.dbu)
        points = [shape.bbox().center()] + [part.bbox().center() for part in shape.decompose_trapezoids()]
        for point in points:
            net = extractor.probe_net(poly, point)
            if net is not None:
                name = net.expanded_name()
                return name if not name.startswith("$") else ""
        return None


# REPORT DATABASE
def read_markers(path, top, floors):
    if not os.path.isfile(path):
        raise CheckError(f"no report database {path}")
    database = rdb.ReportDatabase("antenna")
    try:
        database.load(path)
    except RuntimeError as error:
        raise CheckError(f"cannot parse {path}: {error}")
    categories = {category.name(): category for category in database.each_category()}
    tags = {}
    markers = []
    others = []
    for rule, layer, tag, family in RULES:
        category = categories.get(rule)
        if category is None:
            raise CheckError(f"{path} has no {rule} section")
        floor_text = f"= {floors[family]}."
        if floor_text not in category.description:
            raise CheckError(f"{rule} in {path} was not run at the floor {floors[family]}: {category.description}")
        for item in database.each_item_per_category(category.rdb_id()):
            cell = database.cell_by_id(item.cell_id())
            if cell is None or cell.name() != top:
                raise CheckError(f"{rule} marker in cell {cell.name() if cell else '?'}, not flattened to {top}")
            values = {}
            polygon = None
            for value in item.each_value():
                if value.tag_id:
                    if value.tag_id not in tags:
                        tags[value.tag_id] = database.tag_name(value.tag_id)
                    if value.is_float():
                        values[tags[value.tag_id]] = value.float()
                elif value.is_polygon():
                    polygon = value.polygon()
                elif value.is_box():
                    polygon = kdb.DPolygon(value.box())
            if polygon is None or tag not in values or values.get("has_diode") != 0:
                raise CheckError(f"{rule} marker does not parse: {[value.to_s() for value in item.each_value()]}")
            markers.append({"rule": rule, "layer": layer, "family": family, "ratio": values[tag],
                            "polygon": polygon})
    known = {rule for rule, _, _, _ in RULES}
    for name, category in categories.items():
        if name in known:
            continue
        for item in database.each_item_per_category(category.rdb_id()):
            cell = database.cell_by_id(item.cell_id())
            shape = next((value.to_s() for value in item.each_value() if not value.tag_id), "?")
            others.append((name, cell.name() if cell else "?", shape))
    return markers, others


# CLASSES
def classify(markers, top, placements, tracer, die, pin_nets, clock_nets):
    errors = []
    for marker in markers:
        box = marker["polygon"].bbox()
        marker.update({"point": box.center(), "instance": "", "master": "", "pin": None, "net": "", "kind": ""})
        if not die.contains(box.p1) or not die.contains(box.p2):
            errors.append(f"{marker['rule']} marker at {fmt_point(box.center())} lies outside the die")
            marker.update({"class": "unplaced", "kind": "outside the die"})
            continue
        found = placements.at(box)
        if not found:
            marker.update({"class": "unplaced", "kind": "no DEF component"})
            stray = tracer.instance_at(top, box)
            if stray is not None:
                master, trans = stray
                pin = tracer.pin(master, trans.inverted() * marker["polygon"])
                marker.update({"master": master, "pin": pin,
                               "instance": f"{master}@{fmt_point(trans.disp)}",
                               "kind": f"{pin or 'untraced'} input, no DEF component"})
            continue
        name, master, macro_class, _, trans = found[0]
        pin = tracer.pin(master, trans.inverted() * marker["polygon"])
        net = def_net(pin_nets, name, pin)
        marker.update({"instance": name, "master": master, "pin": pin, "net": net})
        if pin is None:
            marker["kind"] = "not traced"
        elif pin == "":
            marker["kind"] = "internal node"
        else:
            marker["kind"] = f"{pin} input" + (f", net {net}" if net else ", no DEF net")

        if macro_class == "BLOCK":
            marker["class"] = "sram"
        elif macro_class in ("PAD", "COVER"):
            marker["class"] = "pad"
        elif macro_class != "CORE":
            marker.update({"class": "unplaced", "kind": f"in a {macro_class} macro"})
        elif not pin:
            marker.update({"class": "unplaced", "kind": "traces to no pin of its cell"})
        elif net in clock_nets or net.startswith("clknet_") or name.startswith("clkbuf_"):
            marker["class"] = "clock"
        else:
            marker["class"] = "signal"
    return errors


def def_net(pin_nets, instance, pin):
    """The DEF net on a pin, with the layout's bus brackets turned into the DEF's."""
    if not pin:
        return ""
    for name in (pin, pin.replace("<", "[").replace(">", "]")):
        if (instance, name) in pin_nets:
            return pin_nets[(instance, name)]
    return ""


def fmt_point(point):
    return f"{point.x:.2f},{point.y:.2f}"


def pin_key(marker):
    if marker["instance"] and marker["pin"]:
        return (marker["instance"], marker["pin"])
    return (marker["instance"], fmt_point(marker["point"]))


# REPORT
def summarize(markers, floors, limits, fails):
    rows = []
    for rule, layer, _, family in RULES:
        for net_class in CLASSES:
            group = [marker for marker in markers if marker["rule"] == rule and marker["class"] == net_class]
            row = {"layer": layer, "class": net_class, "worst": None, "over_limit": 0, "over_fail": 0}
            if group:
                top = max(group, key=lambda marker: marker["ratio"])
                row.update({"worst": top,
                            "over_limit": len({pin_key(marker) for marker in group if marker["ratio"] > limits[family]}),
                            "over_fail": len({pin_key(marker) for marker in group if marker["ratio"] > fails[family]})})
            row["floor"] = floors[family]
            rows.append(row)

    # The worst layer of each pin over the limit
    over = {}
    for marker in markers:
        if marker["ratio"] > limits[marker["family"]]:
            key = (marker["family"],) + pin_key(marker)
            if key not in over or marker["ratio"] > over[key]["ratio"]:
                over[key] = marker
    return rows, sorted(over.values(), key=lambda marker: -marker["ratio"])


def table_line(row):
    worst = row["worst"]
    if worst is None:
        return (f"{row['layer']:<10} {row['class']:<9} {'< ' + format(row['floor'], 'g'):>8} {0:>5} {0:>5}")
    return (f"{row['layer']:<10} {row['class']:<9} {worst['ratio']:>8.1f} {row['over_limit']:>5} {row['over_fail']:>5}"
            f"  {fmt_point(worst['point']):<17} {worst['instance'] or '-'}  {worst['kind']}")


def write_report(path, rows, over, markers, others, errors, args, limits, fails):
    failing = [marker for marker in over if marker["ratio"] > fails[marker["family"]]]
    heading = f"{'layer':<10} {'class':<9} {'worst':>8} {'>' + format(limits['metal'], 'g'):>5} " \
              f"{'>' + format(fails['metal'], 'g'):>5}  {'location (um)':<17} instance  pin"
    lines = [f"Strict antenna check of {args.gds}, top cell {args.top}",
             "",
             "A layer's area counts toward a gate's ratio only while no diffusion is joined to the gate at that layer.",
             f"Kit limits: {limits['metal']:g} for cumulative metal (Ant.b) and {limits['via']:g} for cumulative "
             f"vias (Ant.d). The check fails above {fails['metal']:g} and {fails['via']:g}.",
             f"Floors: the report database holds every gate at or above {args.metal_floor:g} (metal) or "
             f"{args.via_floor:g} (via), {len(markers)} markers. A class with none shows '< floor'.",
             "Counts are of gate pins. The via rows count over the via limits "
             f"({limits['via']:g} and {fails['via']:g}).",
             "",
             "Classes, by the component of the final DEF that holds the marker:",
             "  sram      inside a macro of LEF class BLOCK",
             "  pad       inside a macro of LEF class PAD or COVER",
             "  clock     inside a standard cell, on a pin whose net has USE CLOCK or is a clknet_ net,",
             "            or on the input of a tree buffer (clkbuf_)",
             "  signal    inside a standard cell, on any other pin",
             "  unplaced  inside the die but in no DEF component, or traced to no pin of its cell",
             "A pin is traced by extracting the cell's own layout from the gate to its pin labels.",
             "",
             heading]
    previous = None
    for row in rows:
        if previous is not None and row["layer"] != previous:
            lines.append("")
        previous = row["layer"]
        lines.append(table_line(row))
    lines += ["", "Worst on a macro pin that has a DEF net (the rows above include the macros' own nodes):"]
    for rule, layer in (("Ant.b_TopMetal2", "TopMetal2"), ("Ant.d_TopVia2", "TopVia2")):
        for net_class in ("sram", "pad"):
            group = [marker for marker in markers if marker["rule"] == rule and marker["class"] == net_class
                     and marker["net"]]
            if group:
                top = max(group, key=lambda marker: marker["ratio"])
                lines.append(f"  {layer:<10} {net_class:<9} {top['ratio']:8.1f}  {fmt_point(top['point']):<17} "
                             f"{top['instance']}  {top['kind']}")
            else:
                lines.append(f"  {layer:<10} {net_class:<9} none at or above the floor")
    lines += ["", f"Pins over the kit's limit: {len(over)}, of which {len(failing)} over the failing limit"]
    for marker in over:
        flag = "FAIL" if marker in failing else "stands"
        lines.append(f"  {flag:<6} {marker['ratio']:8.1f} {marker['layer']:<10} {marker['class']:<9} "
                     f"{marker['instance'] or '-'} ({marker['master'] or '-'}) {marker['kind']} "
                     f"at {fmt_point(marker['point'])}")
    lines += ["", f"Other antenna rules of the deck: {len(others)} markers"]
    lines += [f"  {name} in {cell}: {shape}" for name, cell, shape in others[:50]]
    lines += [f"ERROR: {error}" for error in errors]
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    return failing


def run_deck(args, deck):
    command = shlex.split(args.klayout) + ["-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                                            "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(args.lyrdb)}",
                                            "-rd", f"threads={args.threads}"]
    if os.path.exists(args.lyrdb):
        os.remove(args.lyrdb)
    start = time.time()
    with open(args.log, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except FileNotFoundError as error:
            raise CheckError(f"cannot start KLayout: {error}")
        except subprocess.TimeoutExpired:
            raise CheckError(f"KLayout did not finish within {args.timeout} s (log {args.log})")
    if result.returncode != 0:
        tail = open(args.log, errors="replace").read().splitlines()[-5:]
        print("\n".join(tail))
        raise CheckError(f"KLayout exited with {result.returncode} (log {args.log})")
    print(f"deck ran in {time.time() - start:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--kit-deck", required=True)
    parser.add_argument("--kit-rules", required=True, help="the rule values that the kit deck reads")
    parser.add_argument("--out", required=True, help="folder for the deck, report database, log and report")
    parser.add_argument("--metal-floor", type=float, default=50.0)
    parser.add_argument("--via-floor", type=float, default=1.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--klayout", default="klayout -b")
    parser.add_argument("--reuse", action="store_true", help="read the report database of an earlier run")
    args = parser.parse_args()
    args.lyrdb = os.path.join(args.out, "antenna.lyrdb")
    args.log = os.path.join(args.out, "klayout.log")
    os.makedirs(args.out, exist_ok=True)

    try:
        if not os.path.isfile(args.gds):
            raise CheckError(f"no GDS {args.gds}")
        limit_metal, limit_via = kit_limits(args.kit_rules)
        limits = {"metal": limit_metal, "via": limit_via}
        fails = {family: round(limit * MARGIN, 6) for family, limit in limits.items()}
        floors = {"metal": args.metal_floor, "via": args.via_floor}

        # DECK
        deck = os.path.join(args.out, "antenna_strict.drc")
        if not args.reuse:
            try:
                antenna_deck.generate(args.kit_deck, deck, os.path.dirname(os.path.abspath(args.kit_rules)),
                                      args.metal_floor, args.via_floor)
            except antenna_deck.DeckError as error:
                raise CheckError(f"deck not generated: {error}")
            run_deck(args, deck)

        markers, others = read_markers(args.lyrdb, args.top, floors)

        # PLACEMENT
        macros = read_lef(args.lef)
        die, components, pin_nets, clock_nets = read_def(args.def_file)
        placements = Placements(components, macros)
        if placements.missing:
            raise CheckError(f"masters without a LEF: {', '.join(sorted(placements.missing))}")
        tracer = PinTracer(args.gds)
        errors = classify(markers, args.top, placements, tracer, die, pin_nets, clock_nets)

        report = os.path.join(args.out, "report.txt")
        rows, over = summarize(markers, floors, limits, fails)
        failing = write_report(report, rows, over, markers, others, errors, args, limits, fails)
    except CheckError as error:
        print(f"ANTENNA STRICT FAIL: {error}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("ANTENNA STRICT FAIL: the check itself crashed")
        sys.exit(1)

    # VERDICT
    for row in rows:
        if row["layer"] in ("TopMetal2", "TopVia2") or row["over_limit"]:
            print(table_line(row))
    print(f"{len(over)} pins over the kit's limit, {len(failing)} over {fails['metal']:g} (metal) or "
          f"{fails['via']:g} (via); report {report}")
    problems = []
    if failing:
        problems.append(f"{len(failing)} pins over the failing limit")
    if others:
        problems.append(f"{len(others)} markers of the deck's other antenna rules")
    if errors:
        problems.append(f"{len(errors)} markers that do not fit the DEF")
        for error in errors[:10]:
            print(f"  {error}")
    if problems:
        print(f"ANTENNA STRICT FAIL: {', '.join(problems)}")
        sys.exit(1)
    print("ANTENNA STRICT PASS")


if __name__ == "__main__":
    main()
