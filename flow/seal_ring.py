#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

# The floorplan keeps the outer 36.4 um of the die for the seal ring (flow/floorplan.py).
SEAL_RESERVE = 36.4
EDGE_SEAL = (39, 0)


def die_of(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return [int(value) / units for value in match.groups()]
    sys.exit(f"seal_ring: no DIEAREA in {def_path}")


def main():
    parser = argparse.ArgumentParser(description="Draw the kit's seal ring for the die of a DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True, help="GDS of the seal ring alone")
    args = parser.parse_args()

    left, bottom, right, top = die_of(args.def_path)
    if (left, bottom) != (0, 0):
        sys.exit(f"seal_ring: the die starts at ({left}, {bottom}), not at the origin")

    # The kit's script needs its own technology and PCell library.
    klayout_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=klayout_dir)
    script = os.path.join(klayout_dir, "tech", "scripts", "sealring.py")
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", script,
               "-rd", f"width={right}", "-rd", f"height={top}", "-rd", f"output={os.path.abspath(args.out)}"]
    done = subprocess.run(command, env=env, capture_output=True, text=True)
    if done.returncode != 0 or not os.path.isfile(args.out):
        sys.exit(f"seal_ring: the kit's sealring.py failed ({done.returncode}): {done.stdout[-400:]} {done.stderr[-400:]}")

    # CHECK THE RESULT
    layout = db.Layout()
    layout.read(args.out)
    if len(layout.top_cells()) != 1:
        sys.exit(f"seal_ring: {args.out} has {len(layout.top_cells())} top cells")
    ring = layout.top_cells()[0]
    seal = db.Region(ring.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
    if seal.is_empty() or seal.count() != 1:
        sys.exit(f"seal_ring: expected one closed EdgeSeal ring, found {seal.count()} polygons")
    outer = seal.bbox().to_dtype(layout.dbu)
    opening = seal.holes()
    if opening.is_empty():
        sys.exit("seal_ring: the EdgeSeal has no opening")
    inner = opening.bbox().to_dtype(layout.dbu)
    depth = min(inner.left - left, inner.bottom - bottom, right - inner.right, top - inner.top)
    if outer.left < left or outer.bottom < bottom or outer.right > right or outer.top > top:
        sys.exit(f"seal_ring: the ring {outer} leaves the die")
    if depth > SEAL_RESERVE + 1e-6:
        sys.exit(f"seal_ring: the ring reaches {depth:.2f} um into the die, beyond the {SEAL_RESERVE} um kept for it")
    print(f"seal_ring: die {right} x {top} um, EdgeSeal from {outer.left:.2f} to {depth:.2f} um inside the edge, {args.out}")


if __name__ == "__main__":
    main()
