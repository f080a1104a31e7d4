import argparse
import csv
import glob
import json
import os
import re
import sys
from collections import Counter, defaultdict

TOLERANCE = 0.001     # rows against the run's total, as a share
TOP = "u_core"
OWN = "u_core (own)"
PADS = "pads"
PHYSICAL = "fill and antenna cells"
LOOSE_CLOCK = "clock tree, no register below"
MERGED = [(re.compile(r"^u_scan_tap\d+$"), "u_scan_tap*")]
PAD_RING = re.compile(r"^(bondpad_|sg13g2_Filler\d|sg13g2_Corner)")
DEFAULT_LIBERTY = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_typ_1p20V_25C.lib",
]
CLASSES = ["clock", "sequential", "combinational", "macro", "pad"]

# How power lands in the rows, also printed above the table.
RULES = (
    "Classes as the sign-off counts them: pad and macro cells by their Liberty, clock cells have an "
    "output on a clock's network, sequential cells hold a flop or latch, and the rest are "
    "combinational. A register or macro belongs to the unit its name starts with, and an unnamed one "
    "(a scan lockup latch) to the unit of the registers it drives. Each clock cell, clock gates "
    "included, is shared among the units of the register and macro clock pins below it, by count; a "
    "clock cell that drives such a pin is a leaf cell, the others are trunk. Any other cell named "
    "under a unit belongs to it. An unnamed cell belongs to the unit with the most registers among "
    "those its output reaches first through combinational cells, ties going to the unit with the "
    "most registers in its fan-in; a cell that reaches no register goes by its fan-in alone, and one "
    "that sees only pads on both sides goes with the pads. Pad cells and the pad ring are one row, "
    "antenna diodes follow the driver of their net, and unconnected fill cells are a row of their own."
)


def fail(message):
    print(f"POWER UNITS FAIL: {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error}")


# LIBERTY
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*?)\s*;|(\})')


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path, "Liberty")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, arguments, attribute, value, close = match.groups()
            if close:
                if not stack:
                    fail(f"unbalanced braces in {path}")
                if stack.pop()[0] == "cell":
                    cell = None
                continue
            if group:
                names = [name.strip().strip('"') for name in arguments.split(",")]
                stack.append((group, names))
                if group == "cell":
                    cell = {"pins": {}, "clock_pins": set(), "sequential": False, "gate": False,
                            "pad": False, "macro": False}
                    cells[names[0]] = cell
                elif cell is not None and group in ("ff", "latch", "statetable"):
                    cell["sequential"] = True
                elif cell is not None and group == "memory":
                    cell["macro"] = True
                continue
            if cell is None:
                continue
            value = value.strip().strip('"')
            owner, names = stack[-1]
            if attribute == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif attribute == "pad_cell" and value == "true":
                cell["pad"] = True
            elif attribute == "is_macro_cell" and value == "true":
                cell["macro"] = True
            elif owner in ("pin", "bus", "bundle") and attribute == "direction":
                for name in names:
                    base = name.split("[")[0]
                    cell["pins"].setdefault(base, value)
                    if len(stack) > 1 and stack[-2][0] in ("bus", "bundle"):
                        for outer in stack[-2][1]:
                            cell["pins"].setdefault(outer, value)
            elif owner == "pin" and attribute == "clock" and value == "true":
                cell["clock_pins"].update(name.split("[")[0] for name in names)
        if stack:
            fail(f"{path} ends inside a group, so it is cut short")
    return cells


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[().,;{}=:\[\]]", re.S)


def plain(name):
    name = name.lstrip("\\") if name.startswith("\\") else re.sub(r"\s+", "", name)
    return name


def read_netlist(path):
    text = read_text(path, "netlist")
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"{path} ends before its endmodule, so it is cut short")
        position += 1
        return tokens[position - 1]

    def until(mark):
        collected = []
        while (token := take()) != mark:
            collected.append(token)
        return collected

    while take() != "module":
        pass
    until(";")
    ports = {}
    instances = {}
    aliases = []
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout"):
            declared = until(";")
            width = None
            if "[" in declared:
                high, low = int(declared[declared.index("[") + 1]), int(declared[declared.index("[") + 3])
                width = range(min(high, low), max(high, low) + 1)
                declared = declared[declared.index("]") + 1:]
            for name in declared:
                if name == ",":
                    continue
                for bit in ([f"{plain(name)}[{index}]" for index in width] if width else [plain(name)]):
                    ports[bit] = word
            continue
        if word in ("wire", "supply0", "supply1", "tri"):
            until(";")
            continue
        if word == "assign":
            statement = until(";")
            if "=" not in statement or len(statement) != 3:
                fail(f"{path}: an assign other than one net to another: {' '.join(statement)}")
            aliases.append((plain(statement[0]), plain(statement[2])))
            continue
        cell, name = word, plain(take())
        if take() != "(":
            fail(f"{path}: instance {name} of {cell} is not followed by its pin list")
        pins = {}
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                fail(f"{path}: instance {name} connects by position or has an unread token {token}")
            pin = take()
            if take() != "(":
                fail(f"{path}: instance {name} pin {pin} has no net")
            nets = []
            depth = 1
            while depth:
                token = take()
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token not in ("{", "}", ",") and not re.match(r"\d+'", token):
                    nets.append(plain(token))
            pins[pin] = nets
        if take() != ";":
            fail(f"{path}: instance {name} is not closed by a semicolon")
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        instances[name] = (cell, pins)
    return ports, instances, aliases


# DEF
def read_def(path):
    text = read_text(path, "DEF")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    found = {plain(name).replace("\\", ""): cell for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[2], re.M)}
    if len(found) != int(section[1]):
        fail(f"{path} announces {section[1]} components and lists {len(found)}")
    return found


# POWER TABLE
def read_instances(path):
    text = read_text(path, "power table")
    rows = {}
    lines = text.splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} lacks the header of a power run's instance table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            rows[fields[0]] = (fields[1], *map(float, fields[2:6]))
        except (ValueError, IndexError):
            fail(f"{path} line {number} is not an instance row: {line[:80]}")
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def clock_ports(sdc_path, given):
    if given:
        return given
    if not sdc_path or not os.path.exists(sdc_path):
        fail("no clock ports given and no mode.sdc beside the power table to read them from")
    text = read_text(sdc_path, "SDC")
    found = re.findall(r"^create_clock\b.*\[get_ports \{?([^}\]\s]+)\}?\]", text, re.M)
    if not found:
        fail(f"{sdc_path} creates no clock on a port")
    return found


# UNITS
def unit_of_name(name):
    parts = re.split(r"[./]", name.split("[")[0])
    if parts[0] != TOP or len(parts) < 2:
        return None
    if len(parts) == 2:
        return OWN
    for pattern, merged in MERGED:
        if pattern.match(parts[1]):
            return merged
    return parts[1]


def majority(reach, masks, order):
    counts = {unit: (reach & mask).bit_count() for unit, mask in masks.items()}
    best = max(counts.values(), default=0)
    if best == 0:
        return None, counts
    tied = [unit for unit, count in counts.items() if count == best]
    return min(tied, key=lambda unit: order.get(unit, unit)), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="instances.tsv of a power run")
    parser.add_argument("netlist", help="the final netlist, flat Verilog")
    parser.add_argument("--def", dest="def_path", help="the final DEF, to account for the pad ring's physical cells")
    parser.add_argument("--report", help="the run's report.json, whose power figures the table must meet")
    parser.add_argument("--liberty", action="append", help="Liberty files, typical corner (default: the kit's)")
    parser.add_argument("--clock", action="append", help="clock ports (default: those of mode.sdc beside the table)")
    parser.add_argument("--csv", help="CSV output")
    parser.add_argument("--rst", help="reStructuredText output")
    parser.add_argument("--title", default="Power by unit")
    args = parser.parse_args()

    power = read_instances(args.instances)
    folder = os.path.dirname(os.path.abspath(args.instances))
    liberty_paths = []
    for pattern in args.liberty or DEFAULT_LIBERTY:
        matched = sorted(glob.glob(os.path.expandvars(pattern)))
        if not matched:
            fail(f"no Liberty file matches {pattern}")
        liberty_paths += matched
    library = read_liberty(liberty_paths)
    ports, instances, aliases = read_netlist(args.netlist)
    clocks = clock_ports(os.path.join(folder, "mode.sdc"), args.clock)
    for port in clocks:
        if port not in ports:
            fail(f"clock port {port} is not a port of the netlist")

    # Instance sets
    layout = read_def(args.def_path) if args.def_path else None
    missing = sorted(set(instances) - set(power))
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, e.g. {', '.join(missing[:3])}: the table is of another layout")
    extra = sorted(set(power) - set(instances))
    if layout is not None:
        if set(layout) != set(power):
            odd = sorted(set(layout) ^ set(power))
            fail(f"the DEF and the power table differ in {len(odd)} instances, e.g. {', '.join(odd[:3])}")
    for name in extra:
        if not PAD_RING.match(power[name][0]) and power[name][4] != 0.0:
            fail(f"{name} ({power[name][0]}) has power but is in neither the netlist nor the pad ring, so it is unattributed")
    unknown = sorted({cell for cell, _ in instances.values() if cell not in library})
    if unknown:
        fail(f"no Liberty for {', '.join(unknown[:5])}")

    # Connectivity
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in aliases:
        if root(left) != root(right):
            alias[root(left)] = root(right)
    drivers = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[root(port)] = (None, port)
    for name, (cell, pins) in instances.items():
        liberty = library[cell]
        for pin, nets in pins.items():
            direction = liberty["pins"].get(pin)
            if direction is None:
                fail(f"{name}: pin {pin} is not a pin of {cell} in its Liberty")
            for net in map(root, nets):
                if direction in ("output", "inout") and not (liberty["pad"] and pin == "pad"):
                    if net in drivers and drivers[net][0] is not None:
                        fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                    drivers[net] = (name, pin)
                    outputs[name].append(net)
                if direction in ("input", "inout") or (liberty["pad"] and pin == "pad"):
                    loads[net].append((name, pin))
                    inputs[name].append(net)

    # Classes
    def kind(name):
        cell = power[name][0]
        liberty = library.get(cell)
        if liberty is None:
            return "pad" if PAD_RING.match(cell) else "physical"
        if liberty["pad"]:
            return "pad"
        if liberty["macro"]:
            return "macro"
        if liberty["sequential"]:
            return "sequential"
        return "combinational"

    kinds = {name: kind(name) for name in power}
    passing = {name for name in instances if kinds[name] in ("combinational", "pad") or library[instances[name][0]]["gate"]}
    clocked = set()
    frontier = [root(port) for port in clocks]
    seen_nets = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            if name not in passing:
                continue
            if library[instances[name][0]]["gate"] and pin not in library[instances[name][0]]["clock_pins"]:
                continue
            clocked.add(name)
            for out in outputs[name]:
                if out not in seen_nets:
                    seen_nets.add(out)
                    frontier.append(out)
    for name in clocked:
        if kinds[name] in ("combinational", "sequential"):
            kinds[name] = "clock"
    groups_log = os.path.join(folder, "clocks.log")
    if os.path.exists(groups_log):
        logged = {name for name in re.findall(r"^GROUP clock (\S+)$", read_text(groups_log, "clock groups"), re.M)
                  if kinds.get(name) not in ("pad", "macro")}
        mine = {name for name, value in kinds.items() if value == "clock"}
        if logged != mine:
            odd = sorted(logged ^ mine)
            fail(f"the clock network traced here and the power run's clock groups differ in {len(odd)} cells, e.g. {', '.join(odd[:4])}")

    # Registers and their units
    endpoints = [name for name in instances if kinds[name] in ("sequential", "macro")]
    pad_cells = [name for name in instances if kinds[name] == "pad"]
    index = {name: position for position, name in enumerate(endpoints + pad_cells)}
    register_mask = (1 << len(endpoints)) - 1
    pad_mask = ((1 << len(pad_cells)) - 1) << len(endpoints)
    through = [name for name in instances if kinds[name] in ("combinational", "clock") and name not in index]
    through_set = set(through)

    def order_cells(cells, forward):
        # Cells on a combinational loop come last and are settled by repetition.
        edges = defaultdict(list)
        degree = Counter()
        for name in cells:
            for net in (outputs[name] if forward else inputs[name]):
                neighbours = [load for load, _ in loads.get(net, [])] if forward else [drivers.get(net, (None,))[0]]
                for other in neighbours:
                    if other in through_set and other != name:
                        edges[other].append(name)
                        degree[name] += 1
        ready = [name for name in cells if degree[name] == 0]
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            for other in edges[name]:
                degree[other] -= 1
                if degree[other] == 0:
                    ready.append(other)
        looped = [name for name in cells if degree[name] > 0]
        return ordered, looped

    def spread(cells, forward):
        reach = {}
        ordered, looped = order_cells(cells, forward)

        def settle(name):
            value = 0
            if forward:
                for net in outputs[name]:
                    for load, _ in loads.get(net, []):
                        value |= (1 << index[load]) if load in index else reach.get(load, 0)
            else:
                for net in inputs[name]:
                    source = drivers.get(net, (None,))[0]
                    if source is not None:
                        value |= (1 << index[source]) if source in index else reach.get(source, 0)
            return value

        for name in ordered:
            reach[name] = settle(name)
        changed = bool(looped)
        while changed:
            changed = False
            for name in looped:
                value = settle(name)
                if value != reach.get(name, 0):
                    reach[name] = value
                    changed = True
        return reach

    fanout = spread(through, True)
    fanin = spread(through, False)

    def endpoint_reach(name):
        value = 0
        for net in outputs[name]:
            for load, _ in loads.get(net, []):
                value |= (1 << index[load]) if load in index else fanout.get(load, 0)
        return value

    unit = {}
    for name in instances:
        if kinds[name] not in ("pad", "clock") and (named := unit_of_name(name)):
            unit[name] = named
    for _ in range(len(endpoints)):
        masks = defaultdict(int)
        for name in endpoints:
            if name in unit:
                masks[unit[name]] |= 1 << index[name]
        pending = [name for name in endpoints if name not in unit]
        if not pending:
            break
        settled = False
        for name in pending:
            chosen, _ = majority(endpoint_reach(name), masks, {})
            if chosen:
                unit[name] = chosen
                settled = True
        if not settled:
            fail(f"{len(pending)} registers or macros have no unit by name or by what they drive, e.g. {pending[0]}")
    masks = defaultdict(int)
    for name in endpoints:
        masks[unit[name]] |= 1 << index[name]
    order = {name: position for position, name in enumerate(sorted(masks))}

    # Combinational cells
    unattributed = []
    for name in through:
        if kinds[name] == "clock" or name in unit or not outputs.get(name):
            continue
        backward, back_counts = majority(fanin.get(name, 0), masks, order)
        forward, counts = majority(fanout.get(name, 0), masks, order)
        if forward:
            best = counts[forward]
            tied = [candidate for candidate, count in counts.items() if count == best]
            forward = max(tied, key=lambda candidate: (back_counts.get(candidate, 0), -order[candidate]))
            unit[name] = forward
        elif backward:
            unit[name] = backward
        elif (fanout.get(name, 0) | fanin.get(name, 0)) & pad_mask:
            unit[name] = PADS
        else:
            unattributed.append(name)

    # Rows
    columns = ["flops", "flop_mw", "comb_mw", "clock_leaf_mw", "clock_trunk_mw", "macro_mw", "pad_mw", "total_mw"]
    rows = defaultdict(lambda: dict.fromkeys(columns, 0.0))
    weight_check = {}

    def book(row, column, watts, name, share=1.0):
        milliwatts = watts * 1e3 * share
        rows[row][column] += milliwatts
        rows[row]["total_mw"] += milliwatts
        weight_check[name] = weight_check.get(name, 0.0) + share

    clock_reach = {}
    clock_cells = [name for name in instances if kinds[name] == "clock"]
    remaining = set(clock_cells)
    while remaining:
        ready = [name for name in remaining
                 if not any(load in remaining and load != name for net in outputs[name] for load, _ in loads.get(net, []))]
        if not ready:
            fail(f"the clock network has a loop through {sorted(remaining)[0]}")
        for name in ready:
            value = 0
            for net in outputs[name]:
                for load, _ in loads.get(net, []):
                    if load in index:
                        value |= (1 << index[load]) & register_mask
                    elif kinds.get(load) == "clock":
                        value |= clock_reach[load]
            clock_reach[name] = value
        remaining -= set(ready)
    for name in clock_cells:
        leaf = any(kinds.get(load) in ("sequential", "macro") for net in outputs[name] for load, _ in loads.get(net, []))
        column = "clock_leaf_mw" if leaf else "clock_trunk_mw"
        sinks = clock_reach[name]
        total = sinks.bit_count()
        if not total:
            book(LOOSE_CLOCK, column, power[name][4], name)
            continue
        for row, mask in masks.items():
            count = (sinks & mask).bit_count()
            if count:
                book(row, column, power[name][4], name, count / total)

    for name, values in power.items():
        value, watts = kinds[name], values[4]
        if value == "clock":
            continue
        if value == "pad":
            book(PADS, "pad_mw", watts, name)
            continue
        if name not in instances or not (outputs.get(name) or inputs.get(name)):
            book(PHYSICAL, "comb_mw", watts, name)
            continue
        if not outputs.get(name):
            # Antenna diodes draw from the net they guard, so they go with its driver.
            source = drivers.get(inputs[name][0], (None,))[0]
            if source is None or kinds.get(source) == "pad":
                row = PADS
            elif source in clock_reach:
                row = majority(clock_reach[source], masks, order)[0] or LOOSE_CLOCK
            else:
                row = unit.get(source)
            if row is None:
                unattributed.append(name)
            else:
                book(row, "comb_mw", watts, name)
            continue
        if name not in unit:
            unattributed.append(name)
        elif unit[name] == PADS:
            book(PADS, "comb_mw", watts, name)
        elif value == "sequential":
            rows[unit[name]]["flops"] += 1
            book(unit[name], "flop_mw", watts, name)
        elif value == "macro":
            book(unit[name], "macro_mw", watts, name)
        else:
            book(unit[name], "comb_mw", watts, name)

    if unattributed:
        unattributed = sorted(set(unattributed))
        fail(f"{len(unattributed)} instances are unattributed, e.g. {', '.join(unattributed[:4])}")
    lost = [name for name in power if abs(weight_check.get(name, 0.0) - 1.0) > 1e-9]
    if lost:
        fail(f"{len(lost)} instances are not booked exactly once, e.g. {', '.join(lost[:4])}")

    # Sum check
    run_total = sum(values[4] for values in power.values()) * 1e3
    table_total = sum(row["total_mw"] for row in rows.values())
    classes = {value: 0.0 for value in CLASSES}
    for name, values in power.items():
        if kinds[name] in classes:
            classes[kinds[name]] += values[4] * 1e3
    parts = {part: sum(values[column] for values in power.values()) * 1e3
             for column, part in enumerate(("internal", "switching", "leakage"), 1)}
    print(f"SUM rows {table_total:.4f} mW, power table {run_total:.4f} mW, {len(power)} instances")
    if abs(table_total - run_total) > TOLERANCE * run_total:
        fail(f"the rows add up to {table_total:.4f} mW against the table's {run_total:.4f} mW")
    if args.report:
        report = json.loads(read_text(args.report, "report"))
        figures = {key: entry["value"] for key, entry in report.get("checks", {}).get("power", {}).get("figures", {}).items()}
        if "power_mw" not in figures:
            fail(f"{args.report} has no power figures")
        compared = [("power_mw", table_total)] + [(f"{value}_power_mw", classes[value]) for value in CLASSES]
        compared += [(f"{part}_power_mw", parts[part]) for part in parts]
        for key, mine in compared:
            if key not in figures:
                fail(f"{args.report} lacks {key}")
            print(f"SUM {key}: table {mine:.4f}, report {figures[key]:.4f}")
            if abs(mine - figures[key]) > TOLERANCE * max(figures["power_mw"] * 0.01, abs(figures[key])):
                fail(f"{key} is {mine:.4f} mW here against the report's {figures[key]:.4f}")

    # Output
    special = [PADS, LOOSE_CLOCK, PHYSICAL]
    ordered_rows = sorted((row for row in rows if row not in special), key=lambda row: -rows[row]["total_mw"])
    ordered_rows += [row for row in special if row in rows]
    header = ["row"] + columns + ["share_pct"]
    records = []
    for row in ordered_rows + ["total"]:
        values = rows[row] if row != "total" else {column: sum(rows[other][column] for other in ordered_rows) for column in columns}
        records.append([row, f"{int(values['flops'])}"] + [f"{values[column]:.3f}" for column in columns[1:]]
                       + [f"{100 * values['total_mw'] / table_total:.1f}"])
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(records)
    titles = ["row", "flops", "flops mW", "comb. mW", "clock leaf mW", "clock trunk mW", "macro mW", "pads mW", "total mW", "share %"]
    widths = [max(len(titles[column]), *(len(record[column]) for record in records)) for column in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    text = [args.title, "=" * len(args.title), "", RULES, "",
            f"Power table {os.path.abspath(args.instances)}, {len(power)} instances, {table_total:.3f} mW.", "",
            rule, line(titles), rule]
    text += [line(record) for record in records]
    text += [rule, "", "By class", "--------", ""]
    class_rule = "=============  ========  ========="
    text += [class_rule, "class          mW        share %", class_rule]
    text += [f"{value:<13}  {classes[value]:8.3f}  {100 * classes[value] / table_total:9.1f}" for value in CLASSES]
    text += [f"{part:<13}  {parts[part]:8.3f}  {100 * parts[part] / table_total:9.1f}" for part in parts]
    text += [class_rule, ""]
    output = "\n".join(text)
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(output)
    print(output)


if __name__ == "__main__":
    main()
