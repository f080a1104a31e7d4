#!/usr/bin/env python3
"""Give a synthesized netlist the scan structure of a routed netlist.

The routed netlist holds scan flops, lockup latches, their tie cells and the scan output taps,
which synthesis does not make. Every flop that both netlists hold by name takes the routed
master and its SCD and SCE pins, the latches and ties are copied, and each tap buffer takes the
routed input. A pin of the routed netlist is mapped to the other netlist through the cell that
drives it: buffers and inverter pairs that only the routed netlist holds are passed, and the
first driver that both hold by a name of the design, or a port, gives the net.
"""
import argparse
import re
import sys

from netlist import GENERATED, Netlist, escape, is_output


def family(master):
    return re.sub(r"^sg13g2_s?(dfrbpq)", r"\1", re.sub(r"_\d+$", "", master))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--synth", required=True, help="netlist of a synthesis")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    routed = Netlist(args.routed)
    synth = Netlist(args.synth)
    copied = {name for name in routed.cells if name.startswith("scan_lockup")}
    problems = []

    def mapped(net, pin_of):
        inverted = False
        for _ in range(64):
            if net in ("1'b0", "1'b1") or routed.is_port(net):
                break
            if net not in routed.drivers:
                problems.append(f"{pin_of}: net {net} has no driver in the routed netlist")
                return None
            cell, pin = routed.drivers[net]
            master = routed.cells[cell]["master"]
            if cell in copied:
                break
            if cell in synth.cells and not GENERATED.match(cell) and family(synth.cells[cell]["master"]) == family(master):
                net = synth.cells[cell]["pins"].get(pin)
                if net is None:
                    problems.append(f"{pin_of}: {cell} has no pin {pin} in the synthesized netlist")
                break
            if not re.match(r"sg13g2_(buf|dlygate\w*|inv)_", master):
                problems.append(f"{pin_of}: driver {cell} ({master}) is not in the synthesized netlist")
                return None
            inverted ^= master.startswith("sg13g2_inv_")
            net = routed.cells[cell]["pins"]["A"]
        else:
            problems.append(f"{pin_of}: no driver found within 64 cells")
            return None
        if inverted:
            problems.append(f"{pin_of}: reaches {net} through an odd number of inverters")
            return None
        return net

    # LOCKUP LATCHES AND THEIR TIES
    extra = []
    for name in sorted(copied):
        cell = routed.cells[name]
        connections = []
        for pin, net in cell["pins"].items():
            if not is_output(pin):
                net = mapped(net, f"{name}/{pin}") or ""
            connections.append(f".{pin}({escape(net)})")
        extra.append(f" {cell['master']} {escape(name)} ({', '.join(connections)});")

    # FLOPS AND TAPS
    edits = []
    flops = 0
    taps = 0
    for name, cell in synth.cells.items():
        if name not in routed.cells:
            continue
        routed_cell = routed.cells[name]
        pins = dict(cell["pins"])
        master = cell["master"]
        if routed_cell["master"].startswith("sg13g2_sdfrbpq") and master.startswith("sg13g2_dfrbpq"):
            flops += 1
            master = routed_cell["master"]
            for pin in ("SCD", "SCE"):
                pins[pin] = mapped(routed_cell["pins"][pin], f"{name}/{pin}")
        elif ".u_scan_tap" in name:
            taps += 1
            pins["A"] = mapped(routed_cell["pins"]["A"], f"{name}/A")
        else:
            continue
        connections = ", ".join(f".{pin}({escape(net or '')})" for pin, net in pins.items())
        edits.append((*cell["span"], f"{master} {escape(name)} ({connections});"))

    if problems:
        for line in problems[:40]:
            print("SCAN FORM:", line, file=sys.stderr)
        sys.exit(f"SCAN FORM FAIL: {len(problems)} pins could not be mapped")
    wires = [net for name in sorted(copied) for pin, net in routed.cells[name]["pins"].items() if is_output(pin)]
    with open(args.out, "w") as output:
        output.write(synth.rewrite(edits, wires, extra))
    print(f"scan form: {flops} flops, {len(copied)} latches and ties, {taps} taps")


if __name__ == "__main__":
    main()
