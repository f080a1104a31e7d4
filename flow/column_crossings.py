#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Vertical routing layers and their pitch in um. Metal3 and Metal5 run east to west, so only
# these two carry nets north and south through a column.
VERTICAL_LAYERS = {"Metal2": 0.48, "Metal4": 0.48}


def read_guides(path, dbu):
    """Boxes of every net, as (net, layer, x0, y0, x1, y1) in um."""
    boxes = []
    net = None
    with open(path) as guides:
        for number, line in enumerate(guides, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                continue
            if words[0] == ")":
                net = None
            elif len(words) == 1:
                net = words[0]
            elif len(words) == 5 and net is not None:
                x0, y0, x1, y1 = (int(w) / dbu for w in words[:4])
                boxes.append((net, words[4], x0, y0, x1, y1))
            else:
                sys.exit(f"{path}:{number}: unparsed guide line")
    return boxes


def settings_adjustments(path):
    with open(path) as handle:
        match = re.search(r"^set routing_adjustments \{([^}]*)\}", handle.read(), re.M)
    if not match:
        sys.exit(f"{path} does not set routing_adjustments")
    words = match.group(1).split()
    return {layer: float(value) for layer, value in zip(words[0::2], words[1::2])}


def main():
    parser = argparse.ArgumentParser(description="North-south demand through the crossing columns.")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--json", required=True, help="floorplan data with the column boxes")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.json) as handle:
        plan = json.load(handle)
    if len(plan.get("columns", [])) != 2:
        sys.exit(f"{args.json}: no west and east crossing regions to count")
    adjustments = settings_adjustments(args.settings)
    boxes = read_guides(args.guides, args.dbu)
    if not boxes:
        sys.exit(f"{args.guides}: no guides")

    lines = ["column  cut_y_um  layer   nets  tracks  use", ]
    worst = 0.0
    for name, (x0, y0, x1, y1) in zip(("west", "east"), plan["columns"]):
        # Cuts across the middle of the lower and the upper macro row
        height = y1 - y0
        for cut in (y0 + height / 4, y0 + 3 * height / 4):
            for layer, pitch in VERTICAL_LAYERS.items():
                nets = {net for net, box_layer, bx0, by0, bx1, by1 in boxes
                        if box_layer == layer and by0 < cut < by1 and bx0 < x1 and x0 < bx1}
                tracks = int((x1 - x0) / pitch * (1 - adjustments.get(layer, 0.0)))
                use = len(nets) / tracks if tracks else float("inf")
                worst = max(worst, use)
                lines.append(f"{name:6}  {cut:8.1f}  {layer:6} {len(nets):5d}  {tracks:6d}  {100 * use:3.0f}%")
    lines.append(f"worst column use {100 * worst:.0f}% of the adjusted tracks")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if worst <= 1.0 else 1


if __name__ == "__main__":
    sys.exit(main())
