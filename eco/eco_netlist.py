#!/usr/bin/env python3
"""Write the netlist that a functional ECO brings into a routed database.

It is the released synthesis in the routed database's scan form, in which each changed register's
data input is driven by a copy of that register's fan-in cone from the synthesis of the patched
RTL. The cone is copied back to registers, macros, pads and ports, whose outputs are taken from the
released netlist by instance name. The layout tool then keeps every cell that still serves and adds
only what the copy needs.
"""
import argparse
import fnmatch
import re
import sys

from netlist import GENERATED, Netlist, escape, is_output

SEQUENTIAL = re.compile(r"sg13g2_(s?df\w*|dl\w*|IOPad\w*)$|^RM_IHPSG13")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released synthesis in the routed scan form")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--registers", required=True, nargs="+", help="instance patterns of changed registers")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    released = Netlist(args.released)
    patched = Netlist(args.patched)
    problems = []

    changed = sorted(name for name, cell in patched.cells.items()
                     if SEQUENTIAL.match(cell["master"]) and "D" in cell["pins"]
                     and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers))
    if not changed:
        sys.exit("ECO NETLIST FAIL: no register of the patched netlist matches " + " ".join(args.registers))
    for name in changed:
        if name not in released.cells:
            problems.append(f"{name} is a new register, which needs a scan and clock place of its own")

    # CONES
    copies = {}
    names = {}

    def leaf(net):
        if net in ("1'b0", "1'b1") or patched.is_port(net):
            return net
        cell, pin = patched.drivers[net]
        if GENERATED.match(cell) or cell not in released.cells:
            problems.append(f"cone input {cell}/{pin} is not in the released netlist")
            return None
        released_net = released.cells[cell]["pins"].get(pin)
        if released_net is None:
            problems.append(f"cone input {cell}/{pin} is unconnected in the released netlist")
        return released_net

    def walk(net):
        """The name that a net of the patched netlist takes in the ECO netlist."""
        if net not in names:
            driver = patched.drivers.get(net)
            if driver is None or SEQUENTIAL.match(patched.cells[driver[0]]["master"]):
                names[net] = leaf(net)
            else:
                names[net] = args.prefix + net
                cell = driver[0]
                copies[cell] = {pin: args.prefix + pin_net if is_output(pin) else walk(pin_net)
                                for pin, pin_net in patched.cells[cell]["pins"].items()}
        return names[net]

    sys.setrecursionlimit(100000)
    data = {name: walk(patched.cells[name]["pins"]["D"]) for name in changed}
    if problems:
        for line in problems[:40]:
            print("ECO NETLIST:", line, file=sys.stderr)
        sys.exit(f"ECO NETLIST FAIL: {len(problems)} problems")

    # NEW DATA INPUTS
    edits = []
    for name in changed:
        start, stop = released.cells[name]["span"]
        statement = released.text[start:stop]
        pattern = r"\.D\(\s*" + re.escape(escape(released.cells[name]["pins"]["D"]).rstrip()) + r"\s*\)"
        statement, count = re.subn(pattern, lambda match: f".D({escape(data[name])})", statement)
        if count != 1:
            sys.exit(f"ECO NETLIST FAIL: {name} has no single D pin in the released netlist")
        edits.append((start, stop, statement))

    wires = sorted({net for pins in copies.values() for pin, net in pins.items() if is_output(pin)})
    cells = [f" {patched.cells[cell]['master']} {escape(args.prefix + cell)} ("
             + ", ".join(f".{pin}({escape(net)})" for pin, net in pins.items()) + ");"
             for cell, pins in sorted(copies.items())]
    with open(args.out, "w") as output:
        output.write(released.rewrite(edits, wires, cells))
    inputs = {net for net in names.values() if net and not net.startswith(args.prefix)}
    print(f"ECO netlist: {len(changed)} registers take the patched cones, {len(copies)} gates copied, "
          f"{len(inputs)} cone inputs")


if __name__ == "__main__":
    main()
