import argparse
import csv
import fnmatch
import glob
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

PEAK_SCALE = 1.25     # the power run is the peak workload; straps are sized for 1.25 times that
LIMIT_SHARE = 0.70    # share of the technology's DC current limit that may be used
BUCKET_UM = 20.0
TOLERANCE_UM = 0.005
FIRST_LAYER = "Metal1"
LAST_LAYER = "TopMetal2"
BALANCE = 0.02        # fed current against the run's power, as a share
CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def fail(message):
    print(f"CURRENT DENSITY FAIL: {message}")
    sys.exit(1)


# LEF
def lef_statements(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            yield line.rstrip(";").split()


def read_lef(paths):
    layers = []                   # routing and cut layers, bottom up
    density = {}
    vias = {}
    macros = {}
    for path in paths:
        layer = via = macro = pin = None
        pin_layer = None
        in_properties = False
        for words in lef_statements(path):
            key = words[0].upper()
            if key == "PROPERTYDEFINITIONS" or in_properties:
                in_properties = not (key == "END" and words[-1] == "PROPERTYDEFINITIONS")
                continue
            if macro is not None:
                if key == "END" and len(words) > 1 and words[1] == macro["name"]:
                    macros[macro["name"]] = macro
                    macro = None
                elif key == "CLASS":
                    macro["class"] = words[1].upper()
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = {"name": words[1], "use": "", "rects": []}
                elif key == "USE" and pin is not None:
                    pin["use"] = words[1].upper()
                elif key == "LAYER" and pin is not None:
                    pin_layer = words[1]
                elif key == "RECT" and pin is not None:
                    pin["rects"].append((pin_layer, *map(float, words[-4:])))
                elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                    # Every pin is kept: the DEF's supply connections tell which carry supply,
                    # and the bond pad's pin is a signal pin in its LEF.
                    macro["pins"].append(pin)
                    pin = None
                continue
            if via is not None:
                if key == "END":
                    vias[via["name"]] = via
                    via = None
                elif key == "LAYER":
                    via_layer = words[1]
                elif key == "RECT":
                    via["rects"].append((via_layer, *map(float, words[-4:])))
                continue
            if key == "LAYER" and len(words) == 2:
                layer = {"name": words[1], "type": None}
            elif layer is not None and key == "TYPE":
                layer["type"] = words[1].upper()
                if layer["type"] in ("ROUTING", "CUT"):
                    layers.append(layer)
            elif layer is not None and key == "DCCURRENTDENSITY":
                if len(words) != 3 or words[1].upper() != "AVERAGE":
                    fail(f"{path}: DCCURRENTDENSITY of {layer['name']} is a table, which this check does not read")
                density[layer["name"]] = float(words[2])
            elif layer is not None and key == "END" and len(words) > 1 and words[1] == layer["name"]:
                layer = None
            elif key == "VIA" and len(words) >= 2:
                via = {"name": words[1], "rects": []}
            elif key == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": []}
    return layers, density, vias, macros


def via_cuts(via, cut_layers):
    return sum(1 for rect in via["rects"] if rect[0] in cut_layers)


# DEF
def def_statements(path, section):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def_units(path):
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", open(path).read())
    if not match:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    return float(match.group(1))


def read_def_vias(path, units, lef_vias):
    vias = dict(lef_vias)
    for words in def_statements(path, "VIAS"):
        if words[0] != "-":
            continue
        name = words[1]
        fields = {}
        rects = []
        index = 2
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                if key == "RECT":
                    layer = words[index + 2]
                    numbers = [float(word) / units for word in words[index + 3:index + 11] if word not in "()"]
                    rects.append((layer, *numbers[:4]))
                    index += 11
                    continue
                values = []
                index += 2
                while index < len(words) and words[index] != "+":
                    values.append(words[index])
                    index += 1
                fields[key] = values
            else:
                index += 1
        if "LAYERS" in fields:
            bottom, cut, top = fields["LAYERS"]
            cut_x, cut_y = (float(value) / units for value in fields["CUTSIZE"])
            space_x, space_y = (float(value) / units for value in fields["CUTSPACING"])
            rows, cols = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            enclosure = [float(value) / units for value in fields["ENCLOSURE"]]
            width = cols * cut_x + (cols - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            for row in range(rows):
                for col in range(cols):
                    left = -width / 2 + col * (cut_x + space_x)
                    bottom_y = -height / 2 + row * (cut_y + space_y)
                    rects.append((cut, left, bottom_y, left + cut_x, bottom_y + cut_y))
            rects.append((bottom, -width / 2 - enclosure[0], -height / 2 - enclosure[1],
                          width / 2 + enclosure[0], height / 2 + enclosure[1]))
            rects.append((top, -width / 2 - enclosure[2], -height / 2 - enclosure[3],
                          width / 2 + enclosure[2], height / 2 + enclosure[3]))
        vias[name] = {"name": name, "rects": rects}
    return vias


def read_def_components(path, units):
    components = {}
    for words in def_statements(path, "COMPONENTS"):
        if words[0] != "-" or "(" not in words:
            continue
        start = words.index("(")
        components[words[1]] = (words[2], float(words[start + 1]) / units,
                                float(words[start + 2]) / units, words[start + 4])
    return components


def read_def_special_nets(path, units, nets):
    wires = defaultdict(list)        # net -> (layer, x0, y0, x1, y1, width)
    via_places = defaultdict(list)   # net -> (via, x, y)
    connections = defaultdict(list)  # net -> (instance, pin)
    for words in def_statements(path, "SPECIALNETS"):
        if words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        index = 2
        while index < len(words) and words[index] == "(":
            connections[net].append((words[index + 1], words[index + 2]))
            index += 4
        layer = None
        width = 0.0
        points = []
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                if word == "SHIELD":
                    index += 1
                layer = words[index + 1]
                width = float(words[index + 2]) / units
                points = []
                index += 3
            elif word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT"):
                index += 3
            elif word == "+" and words[index + 1] == "RECT":
                numbers = [float(value) / units for value in words[index + 3:index + 11] if value not in "()"]
                left, bottom, right, top = numbers[:4]
                wires[net].append((words[index + 2], left, bottom, right, top))
                index += 11
            elif word == "+" and words[index + 1] == "POLYGON":
                fail(f"{path}: net {net} has a POLYGON, which this check does not read")
            elif word == "(":
                x = words[index + 1]
                y = words[index + 2]
                last = points[-1] if points else (0.0, 0.0)
                point = (last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units)
                if points and width > 0:
                    (x0, y0), (x1, y1) = points[-1], point
                    half = width / 2
                    wires[net].append((layer, min(x0, x1) - half, min(y0, y1) - half,
                                       max(x0, x1) + half, max(y0, y1) + half))
                points.append(point)
                index += 4 if index + 3 < len(words) and words[index + 3] == ")" else 5
            elif word == "+" and words[index + 1] == "VIA":
                fail(f"{path}: net {net} places a via with + VIA, which this check does not read")
            elif points and re.match(r"^[A-Za-z_]", word):
                via_places[net].append((word, *points[-1]))
                index += 1
            else:
                index += 1
    return wires, via_places, connections


def transform(rect, size, x, y, orient):
    width, height = size
    left, bottom, right, top = rect
    corners = [(left, bottom), (right, top)]
    moved = []
    for px, py in corners:
        if orient == "N":
            point = (px, py)
        elif orient == "S":
            point = (width - px, height - py)
        elif orient == "W":
            point = (height - py, px)
        elif orient == "E":
            point = (py, width - px)
        elif orient == "FN":
            point = (width - px, py)
        elif orient == "FS":
            point = (px, height - py)
        elif orient == "FW":
            point = (py, px)
        elif orient == "FE":
            point = (height - py, width - px)
        else:
            fail(f"unknown orientation {orient}")
        moved.append((point[0] + x, point[1] + y))
    (ax, ay), (bx, by) = moved
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# SHAPE INDEX
class ShapeIndex:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, rect, item):
        left, bottom, right, top = rect
        for bx in range(int(left // BUCKET_UM), int(right // BUCKET_UM) + 1):
            for by in range(int(bottom // BUCKET_UM), int(top // BUCKET_UM) + 1):
                self.buckets[(layer, bx, by)].append((rect, item))

    def overlapping(self, layer, box):
        left, bottom, right, top = box
        found = []
        for bx in range(int(left // BUCKET_UM), int(right // BUCKET_UM) + 1):
            for by in range(int(bottom // BUCKET_UM), int(top // BUCKET_UM) + 1):
                for rect, item in self.buckets.get((layer, bx, by), []):
                    if (rect[0] <= right + TOLERANCE_UM and left - TOLERANCE_UM <= rect[2]
                            and rect[1] <= top + TOLERANCE_UM and bottom - TOLERANCE_UM <= rect[3]):
                        found.append((rect, item))
        return found

    def at(self, layer, x, y):
        found = []
        for rect, item in self.buckets.get((layer, int(x // BUCKET_UM), int(y // BUCKET_UM)), []):
            left, bottom, right, top = rect
            if left - TOLERANCE_UM <= x <= right + TOLERANCE_UM and bottom - TOLERANCE_UM <= y <= top + TOLERANCE_UM:
                found.append((rect, item))
        return found


def crossing_width(rect, horizontal):
    left, bottom, right, top = rect
    return (top - bottom) if horizontal else (right - left)


def narrow_side(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


# POWER RUN
def read_sources(path, nets):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    sources = config.get("power", {}).get("sources", {})
    missing = [net for net in nets if not sources.get(net)]
    if missing:
        fail(f"{path}: no [power] sources for {', '.join(missing)}")
    extra = [net for net in sources if net not in nets]
    if extra:
        fail(f"{path} feeds {', '.join(extra)}, which has no current file")
    feeds = {}
    for net in nets:
        feeds[net] = []
        for entry in sources[net]:
            try:
                layer, x, y = entry
                feeds[net].append((str(layer), float(x), float(y)))
            except (TypeError, ValueError):
                fail(f"{path}: {net} source {entry} is not [layer, x, y]")
    return feeds


def run_power(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    fields = {}
    for key in ("Total power", "Supply voltage"):
        match = re.search(rf"^{key}\s*:\s*(\S+)", text, re.M)
        if not match:
            fail(f"{path}: no '{key}' line")
        try:
            fields[key] = float(match.group(1))
        except ValueError:
            fail(f"{path}: '{key}' reads '{match.group(1)}'")
    return fields["Total power"], fields["Supply voltage"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells, pads, macros")
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv and NET.log of the power-grid analysis")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the [power] sources")
    args = parser.parse_args()

    csv_files = sorted(glob.glob(os.path.join(args.ir, "*.current.csv")))
    if not csv_files:
        fail(f"no *.current.csv in {args.ir}")
    nets = [os.path.basename(path)[:-len(".current.csv")] for path in csv_files]
    sources = read_sources(args.config, nets)
    powers = {net: run_power(os.path.join(args.ir, f"{net}.log")) for net in nets}
    # The ground rail's log gives 0 V, so every rail's current is taken at the highest supply.
    supply = max(volts for _, volts in powers.values())
    if supply <= 0:
        fail(f"no supply voltage above 0 V in the logs of {args.ir}")

    layers, density, lef_vias, macros = read_lef(args.lef)
    names = [layer["name"] for layer in layers]
    if FIRST_LAYER not in names or LAST_LAYER not in names:
        fail(f"{args.lef[0]} lacks {FIRST_LAYER} or {LAST_LAYER}")
    judged_layers = names[names.index(FIRST_LAYER):names.index(LAST_LAYER) + 1]
    units = read_def_units(args.def_file)
    vias = read_def_vias(args.def_file, units, lef_vias)
    components = read_def_components(args.def_file, units)
    wires, via_places, connections = read_def_special_nets(args.def_file, units, set(nets))

    worst = {}
    seen = defaultdict(Counter)      # layer -> kind of shape -> segments
    fed = []
    balance = []
    for net, path in zip(nets, csv_files):
        if not wires[net]:
            fail(f"net {net} has no special wiring in {args.def_file}")

        # WIRES, VIAS AND PINS OF THE NET
        index = ShapeIndex()
        for layer, *rect in wires[net]:
            index.add(layer, tuple(rect), ("strap", None))
        for name, x, y in via_places[net]:
            if name not in vias:
                fail(f"via {name} of {net} is defined neither in the DEF nor in the LEF")
            cut_layers = {rect[0] for rect in vias[name]["rects"] if rect[0] in names
                          and layers[names.index(rect[0])]["type"] == "CUT"}
            cuts = via_cuts(vias[name], cut_layers)
            for layer, left, bottom, right, top in vias[name]["rects"]:
                if layer in cut_layers:
                    continue
                index.add(layer, (left + x, bottom + y, right + x, top + y), ("via", (name, cuts, cut_layers)))
        pin_shapes = Counter()
        for instance, (master, x, y, orient) in components.items():
            macro = macros.get(master)
            if macro is None:
                continue
            kind = "pad pin" if macro["class"].startswith(("PAD", "COVER")) else (
                "macro pin" if macro["class"].startswith("BLOCK") else "cell pin")
            for pin in macro["pins"]:
                if not any((pattern_instance == "*" or fnmatch.fnmatchcase(instance, pattern_instance))
                           and fnmatch.fnmatchcase(pin["name"], pattern_pin)
                           for pattern_instance, pattern_pin in connections[net]):
                    continue
                for layer, *rect in pin["rects"]:
                    index.add(layer, transform(rect, macro["size"], x, y, orient), (kind, instance))
                    pin_shapes[kind] += 1

        # SOURCE POINTS
        # Each source point must sit on a strap over exactly one pad's own supply pin. Its source
        # nodes are the grid nodes of that layer within half a strap width of the point.
        feeds = []
        for layer, x, y in sources[net]:
            where = f"{net} source {layer} ({x:.2f}, {y:.2f})"
            if layer not in density:
                fail(f"{where}: {layer} has no DCCURRENTDENSITY in {args.lef[0]}")
            found = index.at(layer, x, y)
            straps = [rect for rect, item in found if item[0] == "strap"]
            pads = sorted({item[1] for _, item in found if item[0] == "pad pin"})
            if not straps:
                fail(f"{where} lies on no strap of {args.def_file}")
            if len(pads) != 1:
                fail(f"{where} lies on the supply pins of {len(pads)} pads ({', '.join(pads) or 'none'}), not one")
            strap = min(straps, key=narrow_side)
            vertical = strap[3] - strap[1] >= strap[2] - strap[0]
            pin_width = max(crossing_width(rect, not vertical) for rect, item in found
                            if item == ("pad pin", pads[0]))
            feeds.append({"layer": layer, "x": x, "y": y, "pad": pads[0], "strap": narrow_side(strap),
                          "pin": pin_width, "amperes": 0.0, "segments": 0})

        # SEGMENTS
        try:
            rows = list(csv.reader(open(path)))
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if not rows or [cell.strip() for cell in rows[0]] != CSV_HEADER:
            fail(f"{path}: unexpected header {rows[0] if rows else 'none'}")
        attachments = 0
        unmatched = []
        for number, row in enumerate(rows[1:], 2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = (row[0], float(row[1]), float(row[2]), row[3],
                                                          float(row[4]), float(row[5]), float(row[6]))
            except (ValueError, IndexError):
                fail(f"{path}:{number}: cannot read '{','.join(row)}'")
            if layer0 not in names or layer1 not in names:
                fail(f"{path}:{number}: unknown layer in '{','.join(row)}'")
            for feed in feeds:
                half = feed["strap"] / 2 + TOLERANCE_UM
                inside = [layer == feed["layer"] and abs(x - feed["x"]) <= half and abs(y - feed["y"]) <= half
                          for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1))]
                if inside[0] != inside[1]:
                    feed["amperes"] += abs(amperes)
                    feed["segments"] += 1
            milliamperes = abs(amperes) * 1000.0 * PEAK_SCALE
            where = f"{net} {layer0} ({x0:.2f}, {y0:.2f})-{layer1} ({x1:.2f}, {y1:.2f})"
            if layer0 == layer1:
                layer = layer0
                if layer not in density:
                    fail(f"{path}:{number}: {layer} carries grid segments but has no DCCURRENTDENSITY in {args.lef[0]}")
                horizontal = abs(y0 - y1) < TOLERANCE_UM
                vertical = abs(x0 - x1) < TOLERANCE_UM
                at_start = index.at(layer, x0, y0)
                at_end = index.at(layer, x1, y1)
                shared = [(rect, item) for rect, item in at_start if (rect, item) in at_end]
                if not horizontal and not vertical:
                    # The solver also joins two nodes of one wide shape across it. Such a segment is
                    # judged against the shape's narrower side; any other is a cell pin's tie to the grid.
                    shared = [(rect, item) for rect, item in shared if item[0] != "cell pin"]
                    if not shared:
                        attachments += 1
                        seen[layer]["cell pin"] += 1
                        continue
                    shared = [(rect, item) for rect, item in shared if item[0] != "via"] or shared
                    rect, item = max(shared, key=lambda entry: narrow_side(entry[0]))
                    width = narrow_side(rect)
                else:
                    candidates = shared or (at_start if at_start and at_end else [])
                    candidates = [(rect, item) for rect, item in candidates if item[0] != "via"] or candidates
                    if not candidates:
                        unmatched.append(where)
                        continue
                    if all(item[0] == "cell pin" for _, item in candidates):
                        attachments += 1     # inside a standard cell's own supply pin
                        seen[layer]["cell pin"] += 1
                        continue
                    candidates = [(rect, item) for rect, item in candidates if item[0] != "cell pin"]
                    rect, item = max(candidates, key=lambda entry: crossing_width(entry[0], horizontal))
                    width = crossing_width(rect, horizontal)
                kind = "strap" if item[0] in ("strap", "via") else item[0]
                seen[layer][kind] += 1
                category = {"strap": layer, "macro pin": f"{layer} macro pin", "pad pin": "pad pin shapes"}[kind]
                limit = LIMIT_SHARE * density[layer] * width
                detail = f"{milliamperes:.3f} mA in {width:.2f} um"
            else:
                low, high = sorted((names.index(layer0), names.index(layer1)))
                if high - low != 2 or layers[low + 1]["type"] != "CUT":
                    fail(f"{path}:{number}: {layer0} to {layer1} is not one via level")
                layer = names[low + 1]
                if layer not in density:
                    fail(f"{path}:{number}: {layer} carries grid segments but has no DCCURRENTDENSITY in {args.lef[0]}")
                # The solver may put a via's two nodes on the straps beside it, so any via of this
                # level whose metal meets the box spanned by the two nodes is taken.
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                found = [item for metal in (layer0, layer1)
                         for rect, item in index.overlapping(metal, box)
                         if item[0] == "via" and layer in item[1][2]]
                if not found:
                    unmatched.append(where)
                    continue
                name, cuts, _ = min(found, key=lambda item: item[1][1])[1]
                seen[layer]["strap"] += 1
                category = layer
                limit = LIMIT_SHARE * density[layer] * cuts
                detail = f"{milliamperes:.3f} mA through {cuts} cut{'s' if cuts != 1 else ''} of {name}"
            ratio = milliamperes / limit if limit > 0 else float("inf")
            if category not in worst or ratio > worst[category][0]:
                worst[category] = (ratio, f"{where}: {detail}, limit {limit:.3f} mA")
        print(f"{net}: {len(rows) - 1} segments, {attachments} cell pin segments not judged, "
              f"{pin_shapes['pad pin']} pad pin and {pin_shapes['macro pin']} macro pin shapes")
        if unmatched:
            for where in unmatched[:10]:
                print(f"  no drawn wire or via for {where}")
            fail(f"{net}: {len(unmatched)} segments match no wire, via or pin of the layout")

        # CURRENT AT EACH PAD
        for feed in feeds:
            milliamperes = feed["amperes"] * 1000.0 * PEAK_SCALE
            share = LIMIT_SHARE * density[feed["layer"]]
            narrower = "strap" if feed["strap"] <= feed["pin"] else "pad pin"
            limit = share * min(feed["strap"], feed["pin"])
            ratio = milliamperes / limit
            text = (f"{feed['pad']} at ({feed['x']:.2f}, {feed['y']:.2f}): {milliamperes:.3f} mA "
                    f"fed over {feed['segments']} segments, limit {limit:.3f} mA "
                    f"({narrower} {min(feed['strap'], feed['pin']):.2f} um)")
            category = f"{net} {feed['layer']} pad feed"
            if category not in worst or ratio > worst[category][0]:
                worst[category] = (ratio, text)
            fed.append((ratio, feed, net, milliamperes, share))
        watts = powers[net][0]
        run_ma = watts / supply * 1000.0
        fed_ma = sum(feed["amperes"] for feed in feeds) * 1000.0
        balance.append((net, fed_ma, run_ma, len(feeds), watts))

    # WORST RATIO PER LAYER
    print(f"current at {PEAK_SCALE:g} times the run's power, against {LIMIT_SHARE:.0%} of the DC limit")
    print(f"{'layer':<22} {'ratio':>7}  worst")
    order = []
    for layer in judged_layers:
        order.append(layer)
        if layer not in worst:
            others = [f"{count} on {kind}s" for kind, count in sorted(seen[layer].items()) if kind != "strap"]
            text = "no grid segment on this layer" + (f" outside pin shapes ({', '.join(others)})" if others else "")
            print(f"{layer:<22} {'-':>7}  {text}")
        else:
            print(f"{layer:<22} {worst[layer][0]:7.3f}  {worst[layer][1]}")
        if f"{layer} macro pin" in worst:
            order.append(f"{layer} macro pin")
            print(f"{order[-1]:<22} {worst[order[-1]][0]:7.3f}  {worst[order[-1]][1]}")
    pad_rows = [category for category in worst if category.endswith(("pad feed", "pad pin shapes"))]
    outside = [category for category in worst if category not in order + pad_rows]
    if outside:
        fail(f"grid segments outside {FIRST_LAYER} to {LAST_LAYER}: {', '.join(outside)}")
    for category in sorted(pad_rows, key=lambda name: (name == "pad pin shapes", name)):
        print(f"{category:<22} {worst[category][0]:7.3f}  {worst[category][1]}")

    # PAD FEEDS
    print(f"pad feeds at {PEAK_SCALE:g} times the run's power, each against the narrower of its strap and "
          "the pad's own supply pin")
    for ratio, feed, net, milliamperes, share in fed:
        print(f"  {feed['pad']:<14} {net} {feed['layer']} ({feed['x']:.2f}, {feed['y']:.2f})  {milliamperes:8.3f} mA  "
              f"strap {feed['strap']:.2f} um {share * feed['strap']:.3f} mA  "
              f"pad pin {feed['pin']:.2f} um {share * feed['pin']:.3f} mA  ratio {ratio:.3f}")
    print("A pad's current is the sum over the grid segments that leave its source nodes, the grid nodes of the")
    print("feed layer within half a strap width of the source point in the sign-off configuration.")
    print("The pad cell's own metal behind its supply pin is the kit's and is not judged.")
    problems = []
    for net, fed_ma, run_ma, count, watts in balance:
        print(f"{net}: {fed_ma:.3f} mA fed at {count} source points in the run, {run_ma:.3f} mA from its "
              f"{watts * 1000:.1f} mW at {supply:g} V")
        if abs(fed_ma - run_ma) > BALANCE * run_ma:
            problems.append(f"{net} feeds sum to {fed_ma:.3f} mA, not the run's {run_ma:.3f} mA")
    problems += [f"{feed['pad']} meets no grid segment" for _, feed, _, _, _ in fed if not feed["segments"]]

    over = [category for category in order + pad_rows if category in worst and worst[category][0] > 1.0]
    if over:
        problems.insert(0, f"over the limit: {', '.join(over)}")
    if problems:
        fail("; ".join(problems))
    print("CURRENT DENSITY PASS")


if __name__ == "__main__":
    main()
