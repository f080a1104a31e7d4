#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

# A placed design may sit one point away from its outline's target (56% in the release outline,
# 66.4% in the compact one). The core was sized to whole rows and sites (up to 0.3 points), and
# the stitch adds lockup latches and their ties. A larger miss means that the netlist no longer
# fits the outline.
UTILIZATION_TOLERANCE = 0.01
CHAIN_SPREAD = 2            # a synchronizer pair is never split, so lengths may differ by two
CHANNEL_CLEARANCE = 200.0   # free depth in front of every macro pin edge, in um
ALLOWED_SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_PADS = 43
SUPPLY_PADS = 20
BOND_PAD_PREFIX = "IO_BOND_"


class CheckError(Exception):
    pass


# LEF
def read_lef(paths):
    """Macro sizes, classes and pin rectangles with their use."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not macro["class"]:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "RECT":
                    pin["rects"].append(tuple(float(w) for w in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[0] == "OBS":
                    pin = {"use": "OBS", "rects": []}
                elif words[0] == "END" and len(words) == 1 and pin is not None and pin["use"] == "OBS":
                    pin = None
    return macros


def tech_layers(path):
    layers = []
    with open(path) as lef:
        current = None
        for line in lef:
            words = line.replace(";", " ").split()
            if line.startswith("LAYER ") and len(words) == 2:
                current = words[1]
            elif current and words[:2] == ["TYPE", "ROUTING"]:
                layers.append(current)
            elif current and line.startswith("END "):
                current = None
    return layers


# DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "components": {}, "blockages": [], "nets": {}, "routed_layers": set()}
    section = None
    buffer = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            words = text.split()
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(v) for v in re.findall(r"-?\d+", text)]
                    design["die"] = values
                elif words[0] == "ROW":
                    design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            buffer += " " + text
            if not text.endswith(";"):
                continue
            entry, buffer = buffer.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    design["components"][unescape(name)] = (master, float(x), float(y), orient)
                elif "UNPLACED" in entry:
                    raise CheckError(f"{path}:{number}: unplaced component: {entry[:80]}")
                else:
                    raise CheckError(f"{path}:{number}: unparsed component: {entry[:80]}")
            elif section == "BLOCKAGES":
                if "PLACEMENT" not in entry:
                    continue
                partial = re.search(r"\+ PARTIAL (\S+)", entry)
                owner = re.search(r"\+ COMPONENT (\S+)", entry)
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    design["blockages"].append({
                        "box": tuple(float(v) for v in box),
                        "partial": float(partial.group(1)) if partial else None,
                        "owner": unescape(owner.group(1)) if owner else None,
                        "soft": "+ SOFT" in entry,
                    })
            elif section == "NETS":
                match = re.match(r"- (\S+)", entry)
                if not match:
                    raise CheckError(f"{path}:{number}: unparsed net: {entry[:80]}")
                net = unescape(match.group(1))
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0]):
                    design["nets"][(unescape(inst), pin)] = net
                for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", entry):
                    design["routed_layers"].add(layer)
    if section is not None or buffer:
        raise CheckError(f"{path}: section {section} does not end")
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"{path}: no {key}")
    scale = design["dbu"]
    design["die"] = [v / scale for v in design["die"]]
    design["rows"] = [(x / scale, y / scale, n, step / scale) for x, y, n, step in design["rows"]]
    design["components"] = {k: (m, x / scale, y / scale, o) for k, (m, x, y, o) in design["components"].items()}
    for blockage in design["blockages"]:
        blockage["box"] = tuple(v / scale for v in blockage["box"])
    return design


# GEOMETRY
def placed_box(macro, x, y, orient):
    width, height = macro["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def transform(macro, x, y, orient, px, py):
    """A point of the cell's own view at its placed position."""
    width, height = macro["size"]
    table = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }
    if orient not in table:
        raise CheckError(f"unknown orientation {orient}")
    dx, dy = table[orient]
    return x + dx, y + dy


def pin_box(macro, x, y, orient, names):
    xs, ys = [], []
    for name in names:
        for rect in macro["pins"][name]["rects"]:
            for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
                tx, ty = transform(macro, x, y, orient, px, py)
                xs.append(tx)
                ys.append(ty)
    if not xs:
        raise CheckError("no pin shapes")
    return (min(xs), min(ys), max(xs), max(ys))


def facing(box, pins):
    """Direction that the edge nearest the pins faces."""
    distance = {
        "south": (pins[1] + pins[3]) / 2 - box[1],
        "north": box[3] - (pins[1] + pins[3]) / 2,
        "west": (pins[0] + pins[2]) / 2 - box[0],
        "east": box[2] - (pins[0] + pins[2]) / 2,
    }
    return min(distance, key=distance.get)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner, slack=0.001):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


# CHECKS
class Checks:
    def __init__(self, design, lefs, plan, chains_path, settings_path, tech_layer_order, band=None):
        self.design = design
        self.lefs = lefs
        self.plan = plan
        self.outline_name = plan.get("outline", "release")
        self.band = band or self.outline_name
        self.chains_path = chains_path
        self.settings_path = settings_path
        with open(settings_path) as handle:
            self.settings = handle.read()
        self.tech_layer_order = tech_layer_order
        self.failures = []

    def setting(self, name):
        match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)", self.settings, re.M)
        if not match:
            raise CheckError(f"{self.settings_path} does not set {name}")
        return match.group(1).strip("{}")

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures.append(name)

    def master(self, component):
        name = self.design["components"][component][0]
        if name not in self.lefs:
            raise CheckError(f"{component}: master {name} is in no LEF")
        return self.lefs[name]

    def core(self):
        rows = self.design["rows"]
        if not rows:
            raise CheckError("the DEF has no rows")
        x0 = min(r[0] for r in rows)
        y0 = min(r[1] for r in rows)
        x1 = max(r[0] + r[2] * r[3] for r in rows)
        y1 = max(r[1] for r in rows) + floorplan.ROW_HEIGHT
        return (x0, y0, x1, y1)

    def outline(self):
        # The core and die stay as frozen with the RTL, and are not sized again from the netlist.
        die = self.design["die"]
        core = self.core()
        die_square = abs((die[2] - die[0]) - (die[3] - die[1])) < 0.001
        core_width, core_height = core[2] - core[0], core[3] - core[1]
        frozen_width, frozen_height = floorplan.OUTLINES[self.outline_name]["core"]
        frozen = abs(core_width - frozen_width) < 0.001 and abs(core_height - frozen_height) < 0.001
        planned = contains(core, self.plan["core"], 0.01) and contains(self.plan["core"], core, 0.01)
        self.result("outline", die_square and frozen and planned,
                    f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f}, core {core_width:.2f} x {core_height:.2f} um"
                    + (", the frozen outline" if frozen else f", not the frozen core {frozen_width} x {frozen_height} um")
                    + ("" if planned else f", planned core {self.plan['core']}"))

    def utilization(self):
        core = self.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        macros = cells = 0.0
        for name in self.design["components"]:
            master = self.master(name)
            area = master["size"][0] * master["size"][1]
            if master["class"] == "BLOCK":
                macros += area
            elif master["class"] == "CORE" and not re.match(r"sg13g2_(fill|decap)", self.design["components"][name][0]):
                cells += area
        placed = (macros + cells) / core_area
        growth = self.plan["tree_repair_growth"]
        projected = (macros + cells * (1 + growth)) / core_area
        target = floorplan.OUTLINES[self.band]["target_utilization"]
        self.result("utilization", abs(projected - target) <= UTILIZATION_TOLERANCE,
                    f"placed {100 * placed:.1f}%, {100 * projected:.1f}% with {100 * growth:.0f}% for tree and repair "
                    f"(target {100 * target:.4g} +- {100 * UTILIZATION_TOLERANCE:.0f})")

    def macro_instances(self):
        found = {}
        for name in self.plan["macros"]:
            pattern = re.compile(rf"(^|[./]){name}[./]u_mem$")
            matches = [c for c in self.design["components"] if pattern.search(c)]
            if len(matches) != 1:
                raise CheckError(f"macro {name}: {len(matches)} instances in the DEF")
            found[name] = matches[0]
        return found

    def keepouts(self):
        core = self.core()
        halo = self.plan["macro_halo"]
        hard = [b["box"] for b in self.design["blockages"] if b["partial"] is None and not b["soft"]]
        zones = []
        missing = []
        for name, inst in self.macro_instances().items():
            _, x, y, orient = self.design["components"][inst]
            box = placed_box(self.master(inst), x, y, orient)
            zone = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                    min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
            zones.append(zone)
            if not any(contains(b, zone) for b in hard):
                missing.append(name)
        intruders = []
        for name, (master, x, y, orient) in self.design["components"].items():
            lef = self.lefs.get(master)
            if lef is None or lef["class"] != "CORE":
                continue
            box = placed_box(lef, x, y, orient)
            if any(overlap(box, zone) for zone in zones):
                intruders.append(name)
        columns = [b for b in self.design["blockages"] if b["partial"] is not None]
        # An outline with wide side regions leaves its columns open and only counts their crossings.
        expected = len(self.plan.get("mouths", []))
        if self.plan.get("column_blockages", True):
            expected += len(self.plan["columns"])
        ok = not missing and not intruders and len(columns) == expected
        self.result("keep-outs", ok,
                    f"{len(zones)} macro halos of {halo} um, {len(columns)} partial blockages of columns and their mouths"
                    + (f", no halo blockage for {missing}" if missing else "")
                    + (f", {len(intruders)} cells inside halos (first {intruders[:3]})" if intruders else ""))

    def pads(self):
        die = self.design["die"]
        problems = []
        count = 0
        for side, pads in self.plan["pads"].items():
            for pad in pads:
                if pad not in self.design["components"]:
                    problems.append(f"{pad} missing")
                    continue
                count += 1
                master_name, x, y, orient = self.design["components"][pad]
                master = self.master(pad)
                box = placed_box(master, x, y, orient)
                gaps = {"west": box[0] - die[0], "east": die[2] - box[2],
                        "south": box[1] - die[1], "north": die[3] - box[3]}
                placed_side = min(gaps, key=gaps.get)
                if floorplan.is_supply(pad):
                    allowed = [{"n": "north", "s": "south", "e": "east", "w": "west"}[pad.split("_")[-1][0]]]
                else:
                    allowed = self.plan["port_sides"][floorplan.port_of(pad)]
                    # the core-side pin must face the core
                    signal = [p for p, v in master["pins"].items() if p in ("p2c", "c2p")]
                    if len(signal) != 1:
                        problems.append(f"{pad} ({master_name}) has no single core pin")
                    else:
                        pins = pin_box(master, x, y, orient, signal)
                        inward = {"west": "east", "east": "west", "south": "north", "north": "south"}[placed_side]
                        if facing(box, pins) != inward:
                            problems.append(f"{pad} core pin faces {facing(box, pins)}")
                if placed_side not in allowed:
                    problems.append(f"{pad} on the {placed_side} side, wanted {'/'.join(allowed)}")
        extra = [c for c in self.design["components"] if c.startswith("u_pad_")
                 and not any(c in pads for pads in self.plan["pads"].values())]
        problems += [f"{c} is not in the pad order" for c in extra]
        supply = sum(1 for pads in self.plan["pads"].values() for pad in pads if floorplan.is_supply(pad))
        if count - supply != SIGNAL_PADS or supply != SUPPLY_PADS:
            problems.append(f"{count - supply} signal and {supply} supply pads, not {SIGNAL_PADS} and {SUPPLY_PADS}")
        self.result("pad sides", not problems, f"{count} pads" + (", " + "; ".join(problems[:6]) if problems else ""))

    def bond_pads(self):
        """A bond pad on the outer edge of every pad, clear of the seal ring."""
        die = self.design["die"]
        keep = self.plan["seal_ring"] + self.plan["seal_to_bond_pad"]
        problems = []
        count = 0
        for pads in self.plan["pads"].values():
            for pad in pads:
                bond = BOND_PAD_PREFIX + pad
                if bond not in self.design["components"] or pad not in self.design["components"]:
                    problems.append(f"{pad} has no bond pad")
                    continue
                count += 1
                _, x, y, orient = self.design["components"][bond]
                box = placed_box(self.master(bond), x, y, orient)
                _, px, py, porient = self.design["components"][pad]
                pad_box = placed_box(self.master(pad), px, py, porient)
                gap = min(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3])
                if gap < keep - 0.001:
                    problems.append(f"{bond} is {gap:.1f} um from the die edge, under {keep:.1f}")
                touches = (box[0] <= pad_box[2] and pad_box[0] <= box[2]
                           and box[1] <= pad_box[3] and pad_box[1] <= box[3])
                if not touches or overlap(box, pad_box):
                    problems.append(f"{bond} does not abut {pad}")
        self.result("bond pads", not problems and count == SIGNAL_PADS + SUPPLY_PADS,
                    f"{count} bond pads, {keep:.1f} um or more inside the die edge"
                    + ("; " + "; ".join(problems[:6]) if problems else ""))

    def macro_orientation(self):
        core = self.core()
        placed = {}
        for name, inst in self.macro_instances().items():
            _, x, y, orient = self.design["components"][inst]
            placed[name] = (inst, x, y, orient, placed_box(self.master(inst), x, y, orient))
        problems = []
        for name, (inst, x, y, orient, box) in placed.items():
            master = self.master(inst)
            signal = [p for p, v in master["pins"].items() if v["use"] in ("SIGNAL", "CLOCK") and v["rects"]]
            pins = pin_box(master, x, y, orient, signal)
            direction = facing(box, pins)
            wanted = self.plan["pins_face"][name]
            if direction != wanted:
                problems.append(f"{name} ({orient}) pins face {direction}, wanted {wanted}")
                continue
            depth = CHANNEL_CLEARANCE
            front = {
                "north": (box[0], box[3], box[2], box[3] + depth),
                "south": (box[0], box[1] - depth, box[2], box[1]),
                "east": (box[2], box[1], box[2] + depth, box[3]),
                "west": (box[0] - depth, box[1], box[0], box[3]),
            }[direction]
            if not contains(core, front):
                problems.append(f"{name} pin edge faces the core boundary")
            for other, entry in placed.items():
                if other != name and overlap(front, entry[4]):
                    problems.append(f"{name} pin edge faces {other} within {depth:.0f} um")
        self.result("macro orientation", not problems,
                    f"{len(placed)} macros, pin edges face their channels" if not problems else "; ".join(problems))

    def chains(self):
        if not os.path.exists(self.chains_path):
            raise CheckError(f"{self.chains_path} is missing")
        nets = self.design["nets"]
        chains = {}
        lockups = {}
        with open(self.chains_path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "chain" and len(words) == 5:
                    chains[int(words[1])] = {"length": int(words[2]), "in": words[3], "out": words[4], "flops": []}
                elif words[0] == "lockup" and len(words) == 4:
                    lockups[(int(words[1]), int(words[2]))] = words[3]
                elif len(words) == 5 and words[0].isdigit() and words[1].isdigit() and words[4] in ("rise", "fall"):
                    chains[int(words[0])]["flops"].append(words[2])
                else:
                    raise CheckError(f"{self.chains_path}:{number}: unparsed line")

        # Repair after the stitch may buffer a link, with buffers or pairs of inverters, so a link
        # is followed back through both. An odd number of inverters leaves it on no net.
        repeater_out = {}
        for (inst, pin), net in nets.items():
            component = self.design["components"].get(inst)
            if component and pin in ("X", "Y") and re.match(r"sg13g2_(buf|dlygate|inv)_", component[0]):
                repeater_out[net] = (inst, component[0].startswith("sg13g2_inv_"))

        def source(net):
            inverted = False
            seen = set()
            while net in repeater_out and net not in seen:
                seen.add(net)
                inst, inverting = repeater_out[net]
                inverted ^= inverting
                net = nets.get((inst, "A"))
            return None if inverted else net

        def net_of(pin_path):
            inst, pin = pin_path.rsplit("/", 1)
            return source(nets.get((inst, pin)))

        pairs = self.setting("scan_flops").split()
        scan_masters = set(pairs[1::2])
        problems = []
        stitched = set()
        for k, chain in sorted(chains.items()):
            flops = chain["flops"]
            if len(flops) != chain["length"]:
                problems.append(f"chain {k} lists {len(flops)} of {chain['length']} flops")
            link = net_of(chain["in"])
            for index, flop in enumerate(flops):
                latch = lockups.get((k, index))
                if latch:
                    if source(nets.get((latch, "D"))) != link:
                        problems.append(f"chain {k}: lockup {latch} not on the chain")
                    link = nets.get((latch, "Q"))
                if flop not in self.design["components"]:
                    problems.append(f"chain {k}: {flop} not in the DEF")
                    continue
                if self.design["components"][flop][0] not in scan_masters:
                    problems.append(f"chain {k}: {flop} is not a scan flop")
                if link is None or source(nets.get((flop, "SCD"))) != link:
                    problems.append(f"chain {k}: {flop}/SCD is not on the previous link")
                    break
                link = nets.get((flop, "Q"))
                stitched.add(flop)
            if net_of(chain["out"]) != link:
                problems.append(f"chain {k}: output {chain['out']} not on the last flop")
            if flops and "stage1_q" in flops[-1]:
                problems.append(f"chain {k} ends on the synchronizer stage {flops[-1]}")
        lengths = [c["length"] for c in chains.values()]
        all_flops = {n for n, c in self.design["components"].items() if c[0] in scan_masters}
        plain = [n for n, c in self.design["components"].items() if re.match(r"sg13g2_df", c[0])]
        enable = nets.get((self.setting("scan_enable_pad"), "p2c"))
        off_enable = [n for n in all_flops if source(nets.get((n, "SCE"))) != enable]
        if len(chains) != 8:
            problems.append(f"{len(chains)} chains, not 8")
        if lengths and max(lengths) - min(lengths) > CHAIN_SPREAD:
            problems.append(f"lengths {min(lengths)} to {max(lengths)}")
        if stitched != all_flops:
            problems.append(f"{len(all_flops - stitched)} scan flops on no chain")
        if plain:
            problems.append(f"{len(plain)} flops without scan (first {plain[0]})")
        if off_enable:
            problems.append(f"{len(off_enable)} flops not on the scan enable")
        self.result("scan chains", not problems,
                    f"{len(chains)} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops, "
                    f"{len(stitched)} flops, {len(lockups)} lockup latches"
                    + ("; " + "; ".join(problems[:6]) if problems else ""))

    def routing_layers(self):
        low, high = self.setting("routing_layer_min"), self.setting("routing_layer_max")
        order = self.tech_layer_order
        ok = (low in ALLOWED_SIGNAL_LAYERS and high in ALLOWED_SIGNAL_LAYERS
              and order.index(low) <= order.index(high))
        routed_above = sorted(self.design["routed_layers"] - set(ALLOWED_SIGNAL_LAYERS))
        self.result("routing layers", ok and not routed_above,
                    f"signals on {low} to {high}" + (f", signal wires on {routed_above}" if routed_above else ""))


def run(def_path, args):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    tech = os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
    lefs = read_lef(floorplan.kit_lefs())
    with open(args.json) as handle:
        plan = json.load(handle)
    design = read_def(def_path)
    checks = Checks(design, lefs, plan, args.chains, args.settings, tech_layers(tech), args.band)
    for step in (checks.outline, checks.utilization, checks.keepouts, checks.pads, checks.bond_pads,
                 checks.macro_orientation, checks.chains, checks.routing_layers):
        try:
            step()
        except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
            checks.result(step.__name__.replace("_", " "), False, f"could not check: {error!r}")
    return checks.failures


def flipped_copy(def_path, macro):
    """A copy of the DEF with one macro mirrored top to bottom."""
    target = def_path[:-4] + f".{macro}_flipped.def"
    swap = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}
    done = False
    with open(def_path) as source, open(target, "w") as out:
        for line in source:
            match = re.match(rf"(\s*- \S*{macro}\S*u_mem \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\S+)( ;.*)", line)
            if match and not done:
                line = match.group(1) + swap[match.group(2)] + match.group(3) + "\n"
                done = True
            out.write(line)
    if not done:
        raise CheckError(f"{macro} not found in {def_path}")
    return target


def main():
    parser = argparse.ArgumentParser(description="Check the placed pfp_chip against its floorplan and scan targets.")
    run_dir = os.environ.get("RUN_DIR", "build/pfp_chip")
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("--def", dest="def_path", default=os.path.join(run_dir, "6_detail_place.def"))
    parser.add_argument("--json", default=os.path.join(run_dir, "floorplan.json"))
    parser.add_argument("--chains", default=os.path.join(run_dir, "scan_chains.txt"))
    parser.add_argument("--settings", default=os.path.join(here, "settings.tcl"))
    parser.add_argument("--negative", action="store_true",
                        help="check a copy with u_edge0 flipped, which must fail")
    parser.add_argument("--band", choices=sorted(floorplan.OUTLINES),
                        help="take the utilization band of another outline")
    parser.add_argument("--negative-band", metavar="OUTLINE", choices=sorted(floorplan.OUTLINES),
                        help="check against the utilization band of another outline, which must fail")
    parser.add_argument("--pending", help="the project's list of open misses (signoff/pending)")
    parser.add_argument("--configuration", help="the configuration's name, which its rows in --pending carry")
    args = parser.parse_args()

    for path in (args.def_path, args.json, args.settings):
        if not os.path.exists(path):
            print(f"FAIL inputs: {path} is missing")
            return 1

    if args.negative:
        try:
            copy = flipped_copy(args.def_path, "u_edge0")
        except CheckError as error:
            print(f"FAIL negative test: {error}")
            return 1
        failures = run(copy, args)
        if "macro orientation" in failures:
            print(f"negative test: {copy} was rejected as it must be")
            return 0
        print(f"FAIL negative test: {copy} passed the orientation check")
        return 1

    if args.negative_band:
        args.band = args.negative_band
        failures = run(args.def_path, args)
        if "utilization" in failures:
            print(f"negative test: the placed design was rejected in the {args.negative_band} band as it must be")
            return 0
        print(f"FAIL negative test: the placed design passed the {args.negative_band} band")
        return 1

    failures = run(args.def_path, args)
    print(f"floorplan: {8 - len(failures)} passed, {len(failures)} failed")
    if not args.pending:
        return 1 if failures else 0
    return judge_pending(failures, args.pending, args.configuration)


def pending_key(check, configuration):
    return f"floorplan_{check.replace(' ', '_')}_{configuration}"


def judge_pending(failures, pending_path, configuration):
    """A miss listed open in the pending file stands as open. A miss not listed fails, and so does a
    listed row of this configuration whose check passed, since it must then be removed."""
    if not configuration:
        print("FAIL inputs: --pending needs --configuration")
        return 1
    if not os.path.exists(pending_path):
        print(f"FAIL inputs: {pending_path} is missing")
        return 1
    listed = set()
    with open(pending_path) as rows:
        for row in rows:
            fields = row.split()
            if fields and fields[0].startswith("floorplan_") and fields[0].endswith("_" + configuration):
                listed.add(fields[0])
    status = 0
    for check in failures:
        if pending_key(check, configuration) in listed:
            print(f"OPEN {check}: listed in {pending_path} as {pending_key(check, configuration)}")
        else:
            status = 1
    for key in sorted(listed - {pending_key(check, configuration) for check in failures}):
        print(f"FAIL pending: {key} is listed in {pending_path}, but its check passed")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
