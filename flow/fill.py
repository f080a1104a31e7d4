#!/usr/bin/env python3
import argparse
import re
import sys
import time

import klayout.db as db

DESIGN = "pfp_chip"
FILL_PURPOSE = 22
EDGE_SEAL = (39, 0)
BOND_PAD_OPENING = (41, 0)

# FRONT END
# Each Activ square lies under a GatPoly square that overlaps it by 0.2 um all round (GFil.j
# asks 0.18), so one pattern gives both layers their density. GatPoly squares stand 0.9 um
# apart (GFil.c asks 0.8).
ACTIV_BOX = 4.4
POLY_BOX = 4.8
FRONT_PITCH = 5.7

# METALS
# Patterns are tried from the densest down, and later ones fill the gaps that earlier ones
# leave, as long as the layer's global density stays under the target. A pattern is a box size
# and its pitch. Fill squares are at most 4.8 um wide (MFil.a2 allows 5), stand 0.45 um from
# drawn metal (MFil.c asks 0.42) and at least 0.6 um from other fill (MFil.b asks 0.6). The
# widest pattern comes first: with 4.0 um squares the channels' Metal2 came to 34.9% in run 005,
# under the kit's global minimum of 35%. TopMetal fill is 5 to 10 um wide and keeps 3.2 um from
# anything (TM1Fil and TM2Fil ask 3).
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
TOP_METALS = [("TopMetal1", 126), ("TopMetal2", 134)]
METAL_PATTERNS = [(4.8, 5.4), (4.0, 5.2), (3.0, 4.2), (3.0, 6.0), (2.0, 2.8), (2.0, 4.0), (1.5, 2.1), (1.0, 1.6)]
METAL_SPACE = 0.45
TOP_PATTERNS = [(9.0, 12.2), (7.0, 10.2), (5.0, 8.2), (5.0, 12.0)]
TOP_SPACE = 3.2
TARGET_DENSITY = 0.47       # the kit allows 35 to 60% over the die

# KEEP-OUTS
# Front-end fill keeps 1.6 um from every cell's extent, which covers the wells that reach past
# the cells' outlines (AFil.d and GFil.e ask 1.0 and 1.1 um), and 12 um from a pad opening
# (Pad.d1R asks 11.2 um). Metal fill stays off the pads, bond pads and SRAMs, whose metal is
# dense, and Metal1 fill stays off the standard cells.
CELL_CLEARANCE = 1.6
PAD_OPENING_CLEARANCE = 12.0
MACRO_CLEARANCE = 1.0
SEAL_CLEARANCE = 5.0
SRAM_TOP_LAYER = 50
PAD_CELL = re.compile(r"^(sg13g2_(IOPad|Filler\d|Corner)|bondpad_)")
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
# The plain fill cells hold no metal but their Metal1 rails. Where rows are left empty, Metal1 fill
# may stand inside them, between the rails, when --metal1-in-fill-cells asks for it.
FILL_CELL = re.compile(r"^sg13g2_fill_\d+$")


def fail(message):
    sys.exit(f"fill: {message}")


def um(value, dbu):
    return round(value / dbu)


def grid(frame, blocked, box, pitch, dbu):
    """Squares of a fixed pattern inside the frame, kept where they touch nothing blocked."""
    size, step = um(box, dbu), um(pitch, dbu)
    # Start on the 5 nm manufacturing grid.
    x0 = (frame.left // 10 + 1) * 10
    y0 = (frame.bottom // 10 + 1) * 10
    candidates = db.Region()
    for y in range(y0, frame.top - size + 1, step):
        for x in range(x0, frame.right - size + 1, step):
            candidates.insert(db.Box(x, y, x + size, y + size))
    # Large merged polygons make the interaction test slow, so it runs on their trapezoids.
    pieces = blocked.merged().decompose_trapezoids_to_region()
    pieces.merged_semantics = False
    candidates.merged_semantics = False
    return candidates.not_interacting(pieces)


def flat(cell, layer, skip=()):
    """The layer's shapes in and below the cell, leaving out the cells given in skip."""
    shapes = cell.begin_shapes_rec(layer)
    if skip:
        shapes.unselect_cells(list(skip))
    return db.Region(shapes)


def fill_layer(frame, blocked, drawn, patterns, die_area, dbu):
    """Fill in passes, densest pattern first. A pass that would lift the global density over the
    target is left out, and the passes end once the density is within 2 points of it."""
    placed = db.Region()
    used = []
    for box, pitch in patterns:
        squares = grid(frame, blocked + placed.sized(um(pitch - box, dbu)), box, pitch, dbu)
        if (drawn + placed.area() + squares.area()) / die_area > TARGET_DENSITY:
            continue
        placed += squares
        used.append(f"{squares.count()} of {box}/{pitch}")
        if (drawn + placed.area()) / die_area >= TARGET_DENSITY - 0.02:
            break
    return placed, used, (drawn + placed.area()) / die_area


def main():
    parser = argparse.ArgumentParser(description="Add the seal ring and density fill to the streamed chip GDS.")
    parser.add_argument("--gds", required=True, help="the GDS streamed from the database")
    parser.add_argument("--seal", required=True, help="the seal ring's GDS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-fill", action="store_true", help="add the seal ring only")
    parser.add_argument("--metal1-in-fill-cells", action="store_true",
                        help="let Metal1 fill stand inside the plain fill cells, clear of their rails")
    args = parser.parse_args()
    started = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(DESIGN):
        fail(f"{args.gds} has no cell {DESIGN}")
    top = layout.cell(DESIGN)
    dbu = layout.dbu
    if [cell.name for cell in layout.top_cells()] != [DESIGN]:
        fail(f"{args.gds} has more than one top cell")

    # SEAL RING
    seal_layout = db.Layout()
    seal_layout.read(args.seal)
    if abs(seal_layout.dbu - dbu) > 1e-9 or len(seal_layout.top_cells()) != 1:
        fail(f"{args.seal} is not a single seal ring at {dbu} um")
    if layout.has_cell("sealring"):
        fail(f"{args.gds} already holds a seal ring")
    seal = layout.create_cell("sealring")
    seal.copy_tree(seal_layout.top_cells()[0])
    top.insert(db.CellInstArray(seal.cell_index(), db.Trans()))
    opening = flat(seal, layout.layer(*EDGE_SEAL)).merged().holes()
    if opening.count() != 1:
        fail("the seal ring has no single opening")
    inside_seal = opening.sized(-um(SEAL_CLEARANCE, dbu))
    frame = inside_seal.bbox()
    outside_seal = db.Region(frame) - inside_seal
    die_area = top.bbox().area()

    # CELL OUTLINES
    outlines = {"cells": db.Region(), "pads": db.Region(), "srams": db.Region()}
    masters = set()
    fill_masters = set()
    logic_cells = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_") or instance.cell_index == seal.cell_index():
            continue
        masters.add(instance.cell_index)
        kind = "pads" if PAD_CELL.match(name) else "srams" if SRAM_CELL.match(name) else "cells"
        outlines[kind].insert(instance.bbox())
        if kind == "cells" and FILL_CELL.match(name):
            fill_masters.add(instance.cell_index)
        elif kind == "cells":
            logic_cells.insert(instance.bbox())
    for kind, region in outlines.items():
        region.merge()
    if outlines["pads"].is_empty() or outlines["srams"].is_empty():
        fail("no pads or SRAMs found in the top cell")

    if args.no_fill:
        layout.write(args.out)
        return

    # ACTIV AND GATPOLY
    all_cells = outlines["cells"] + outlines["pads"] + outlines["srams"]
    front_blocked = (outside_seal + all_cells.sized(um(CELL_CLEARANCE, dbu))
                     + flat(top, layout.layer(*BOND_PAD_OPENING)).sized(um(PAD_OPENING_CLEARANCE, dbu)))
    for layer in (1, 5):
        drawn = flat(top, layout.layer(layer, 0), masters | {seal.cell_index()})
        front_blocked += drawn.sized(um(CELL_CLEARANCE, dbu))
    overlap = um((POLY_BOX - ACTIV_BOX) / 2, dbu)
    activ = grid(frame, front_blocked.sized(overlap), ACTIV_BOX, FRONT_PITCH, dbu)
    poly = activ.sized(overlap)
    top.shapes(layout.layer(1, FILL_PURPOSE)).insert(activ)
    top.shapes(layout.layer(5, FILL_PURPOSE)).insert(poly)
    for name, layer, fill in (("Activ", 1, activ), ("GatPoly", 5, poly)):
        drawn = flat(top, layout.layer(layer, 0)).merged().area()
        print(f"fill: {name:9s} {fill.count():7d} squares of {ACTIV_BOX if layer == 1 else POLY_BOX} um, "
              f"density {100 * drawn / die_area:.1f}% drawn, {100 * (drawn + fill.area()) / die_area:.1f}% filled")

    # METALS
    for name, layer in METALS + TOP_METALS:
        is_top = (name, layer) in TOP_METALS
        space = TOP_SPACE if is_top else METAL_SPACE
        blocked = outside_seal + outlines["pads"].sized(um(max(space, MACRO_CLEARANCE), dbu))
        if layer <= SRAM_TOP_LAYER:
            blocked += outlines["srams"].sized(um(MACRO_CLEARANCE, dbu))
        # Every cell's metal lies inside its outline, so only the routing and vias are read here,
        # and the fill cells' rails where Metal1 fill may stand inside them.
        skipped = masters
        if layer == 8 and args.metal1_in_fill_cells:
            blocked += logic_cells.sized(um(space, dbu))
            skipped = masters - fill_masters
        elif layer == 8:
            blocked += outlines["cells"].sized(um(space, dbu))
        routing = flat(top, layout.layer(layer, 0), skipped) + flat(top, layout.layer(layer, 2), skipped)
        blocked += routing.sized(um(space, dbu))
        drawn = (flat(top, layout.layer(layer, 0)) + flat(top, layout.layer(layer, 2))).merged().area()
        squares, used, density = fill_layer(frame, blocked, drawn, TOP_PATTERNS if is_top else METAL_PATTERNS,
                                            die_area, dbu)
        top.shapes(layout.layer(layer, FILL_PURPOSE)).insert(squares)
        print(f"fill: {name:9s} squares {', '.join(used) or 'none'} um, "
              f"density {100 * drawn / die_area:.1f}% drawn, {100 * density:.1f}% filled")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(args.out, options)
    print(f"fill: wrote {args.out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
