#!/usr/bin/env python3
"""Fold the tree stage's copies of each clock gate back into the gate in a flat netlist, after checking
that every copy takes the enable and test enable of its gate, through buffers or copies of the same
cells, or through logic that repair rebuilt into the same function of the same registers, so that
the equivalence checker compares the RTL's gates one to one. A copy's clock comes from another leaf of the same tree, which the folded
netlist leaves out; the sign-off command's equivalence check proves every register's clock on the
netlist as laid out."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "eco"))
from netlist import Netlist  # noqa: E402

CELL = re.compile(r"^\s*(sg13g2_slgcp_\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def name_of(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2",
                        "libs.ref", "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
                        help="the cells' Liberty, for the functions of rebuilt enable logic")
    parser.add_argument("--move-copy", action="store_true",
                        help="write the netlist with one copy moved onto another gate's enable, and stop")
    args = parser.parse_args()

    if args.move_copy:
        text = open(args.netlist).read()
        cells = list(CELL.finditer(text))
        copy = next(match for match in cells if name_of(match.group(2)).endswith("_copy1"))
        base = name_of(copy.group(2))[:-len("_copy1")]
        other = next(match for match in cells if not name_of(match.group(2)).startswith(base))
        enable = dict(PIN.findall(other.group(3)))["GATE"].strip()
        pins = re.sub(r"\.GATE\s*\([^)]*\)", f".GATE({enable})", copy.group(3), count=1)
        open(args.out, "w").write(text[:copy.start(3)] + pins + text[copy.end(3):])
        print(f"{name_of(copy.group(2))} moved onto the enable of {name_of(other.group(2))}")
        return

    # Enables and test enables may reach a copy through buffers of their own, or through copies of
    # the cells that drive them, which repair makes for load
    netlist = Netlist(args.netlist)

    def source(net):
        while net in netlist.drivers:
            cell = netlist.cells[netlist.drivers[net][0]]
            if re.fullmatch(r"sg13g2_(buf|dlygate)\w*", cell["master"]):
                net = cell["pins"]["A"]
                continue
            # Two inverters in a row, as repair builds them, pass the signal as a buffer does
            inner = cell["pins"].get("A")
            if re.fullmatch(r"sg13g2_inv_\w+", cell["master"]) and inner in netlist.drivers:
                before = netlist.cells[netlist.drivers[inner][0]]
                if re.fullmatch(r"sg13g2_inv_\w+", before["master"]):
                    net = before["pins"]["A"]
                    continue
            break
        return net

    def same_signal(first, second, depth=6):
        first, second = source(first), source(second)
        if first == second:
            return True
        if depth == 0 or first not in netlist.drivers or second not in netlist.drivers:
            return False
        one = netlist.cells[netlist.drivers[first][0]]
        other = netlist.cells[netlist.drivers[second][0]]
        if one["master"] != other["master"] or netlist.drivers[first][1] != netlist.drivers[second][1]:
            return False
        inputs = [pin for pin in one["pins"] if pin != netlist.drivers[first][1]]
        return all(same_signal(one["pins"][pin], other["pins"].get(pin, ""), depth - 1) for pin in inputs)

    # REBUILT ENABLE LOGIC
    # Repair may rebuild a copy's enable into other cells, such as two OR2 for an OR3. Such a pair is
    # taken as the same signal only when both cones, traced back to registers, ports or constants
    # within a few cells, give the same value for every value of their inputs.
    functions = {}

    def cell_function(master, pin):
        if not functions:
            if not os.path.exists(args.liberty):
                sys.exit(f"GATE COPIES FAIL: no Liberty at {args.liberty}")
            cell = None
            output = None
            for line in open(args.liberty):
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    output = found.group(1)
                found = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if found and cell:
                    functions[(cell, output)] = found.group(1)
            if not functions:
                sys.exit(f"GATE COPIES FAIL: no cell function read from {args.liberty}")
        text = functions.get((master, pin))
        if text is None or re.search(r"\bI?QN?\b", text) or "^" in text:
            return None
        python = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").strip()
        return compile(python, f"{master}.{pin}", "eval")

    def cone(net, depth, leaves, cells):
        if net in ("1'b0", "1'b1") or net not in netlist.drivers or depth == 0:
            leaves.add(net)
            return
        name, pin = netlist.drivers[net]
        cell = netlist.cells[name]
        if "CLK" in cell["pins"] or re.fullmatch(r"sg13g2_tie\w*", cell["master"]):
            leaves.add(net)
            return
        code = cell_function(cell["master"], pin)
        if code is None:
            leaves.add(net)
            return
        cells[net] = (code, {input: cell["pins"][input] for input in cell["pins"] if input != pin})
        for input in cells[net][1].values():
            cone(input, depth - 1, leaves, cells)

    def value(net, cells, values):
        if net in values:
            return values[net]
        if net in ("1'b0", "1'b1"):
            return net == "1'b1"
        code, inputs = cells[net]
        result = bool(eval(code, {}, {pin: value(input, cells, values) for pin, input in inputs.items()}))
        values[net] = result
        return result

    def same_function(first, second, depth=8, most_leaves=14):
        leaves = set()
        cells = {}
        cone(first, depth, leaves, cells)
        cone(second, depth, leaves, cells)
        leaves -= {"1'b0", "1'b1"}
        if len(leaves) > most_leaves:
            return False
        leaves = sorted(leaves)
        for bits in range(1 << len(leaves)):
            values = {leaf: bool(bits >> index & 1) for index, leaf in enumerate(leaves)}
            if value(first, cells, dict(values)) != value(second, cells, dict(values)):
                return False
        return True

    text = open(args.netlist).read()
    gates = {}
    for match in CELL.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if set(pins) != {"CLK", "GATE", "SCE", "GCLK"}:
            sys.exit(f"GATE COPIES FAIL: {name_of(match.group(2))} does not connect CLK, GATE, SCE and GCLK")
        gates[name_of(match.group(2))] = (match, pins)
    if not gates:
        sys.exit(f"GATE COPIES FAIL: no clock gate in {args.netlist}")

    renames = {}
    removed = []
    for name, (match, pins) in gates.items():
        found = re.fullmatch(r"(.*)_copy\d+", name)
        if not found:
            continue
        original = gates.get(found.group(1))
        if original is None:
            sys.exit(f"GATE COPIES FAIL: {name} has no gate {found.group(1)}")
        for pin in ("GATE", "SCE"):
            mine = name_of(pins[pin])
            theirs = name_of(original[1][pin])
            if not same_signal(mine, theirs) and not same_function(mine, theirs):
                sys.exit(f"GATE COPIES FAIL: {name} takes {pin} from {source(mine)}, its gate from {source(theirs)}")
        renames[pins["GCLK"]] = original[1]["GCLK"]
        removed.append(match)

    # Copies out first, from the end so that earlier offsets hold, then their nets onto the gate's
    for match in sorted(removed, key=lambda m: m.start(), reverse=True):
        text = text[:match.start()] + text[match.end():]
    for net in renames:
        text = re.sub(r"^\s*wire\s+" + re.escape(net) + r"\s*;\n", "", text, flags=re.M)
    pattern = re.compile(r"(?<![\w$\\])(" + "|".join(re.escape(net) for net in renames) + r")(?![\w$])")
    if renames:
        text = pattern.sub(lambda m: renames[m.group(1)], text)

    open(args.out, "w").write(text)
    print(f"GATE COPIES PASS: {len(gates) - len(removed)} gates, {len(removed)} copies folded into them, "
          "each on its gate's enable and test enable")


if __name__ == "__main__":
    main()
