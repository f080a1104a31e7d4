import argparse
import sys

import klayout.db as kdb

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

VIA_SIZE = 0.19
VIA_ENCLOSURE = 0.05        # end-of-line metal cover on both sides
WIRE_WIDTH = 0.2


def fail(message):
    print(f"ANTENNA CLIP FAIL: {message}")
    sys.exit(1)


def parse_window(text):
    try:
        values = [float(value) for value in text.split(",")]
    except ValueError:
        values = []
    if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        fail(f"window must be X1,Y1,X2,Y2 in um with X1 < X2 and Y1 < Y2, got {text!r}")
    return kdb.DBox(*values)


def input_pin_shape(cell, layout, pin):
    """The Metal1 shape under the cell's pin label, in the cell's own coordinates."""
    metal = layout.find_layer(*METAL1)
    region = kdb.Region(cell.begin_shapes_rec(metal))
    region.merge()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer != METAL1[0]:
            continue
        for shape in cell.each_shape(layer_index):
            if shape.is_text() and shape.text_string == pin:
                spot = shape.text_pos
                hits = region.interacting(kdb.Region(kdb.Box(spot.x - 1, spot.y - 1, spot.x + 1, spot.y + 1)))
                if not hits.is_empty():
                    return next(hits.each())
    return None


def square(center, half):
    return kdb.Box(center.x - half, center.y - half, center.x + half, center.y + half)


def plant(layout, top, args):
    """A lone cell with a long Metal2 wire on its input, and optionally a diode on that input
    that joins it only through Metal3."""
    dbu = layout.dbu
    cells = {}
    for name in [args.plant_cell] + ([args.plant_diode] if args.plant_diode else []):
        cells[name] = layout.cell(name)
        if cells[name] is None:
            fail(f"no cell {name} in the layout to plant")
    pin_shape = input_pin_shape(cells[args.plant_cell], layout, args.plant_pin)
    if pin_shape is None:
        fail(f"no Metal1 shape under the {args.plant_pin} label of {args.plant_cell}")

    # PLACEMENT
    spot = kdb.DPoint(*[float(value) for value in args.plant_at.split(",")])
    offset = kdb.Trans(kdb.Vector(round(spot.x / dbu), round(spot.y / dbu)))
    center = (offset * pin_shape).bbox().center()
    half = round(VIA_SIZE / 2 / dbu)
    cover = half + round(VIA_ENCLOSURE / dbu)
    width = round(WIRE_WIDTH / dbu)
    shapes = {layer: kdb.Region() for layer in (METAL1, VIA1, METAL2, VIA2, METAL3)}
    footprints = kdb.Region(offset * cells[args.plant_cell].bbox())
    shapes[VIA1].insert(square(center, half))
    shapes[METAL1].insert(square(center, cover))
    shapes[METAL2].insert(square(center, cover))

    # WIRE
    # The wire leaves the pin westward out of the clip window and then turns north, so it
    # crosses no metal of the clip.
    length = round(args.plant_length / dbu)
    west = round((args.window.left - 1.0) / dbu)
    run = center.x - west
    if run <= 0 or run >= length:
        fail("the planted cell must lie inside the window, less than the wire's length from its west edge")
    points = [kdb.Point(center.x, center.y), kdb.Point(west, center.y), kdb.Point(west, center.y + length - run)]
    wire = kdb.Path(points, width, round(width / 2), round(width / 2))
    shapes[METAL2].insert(wire)

    # DIODE
    # The diode stands 2 um east of the cell. Its pin reaches Metal2 on its own, and a Metal3
    # bridge joins the two Metal2 landings, so the gate sees no diode below Metal3.
    if args.plant_diode:
        diode = cells[args.plant_diode]
        diode_pin = input_pin_shape(diode, layout, "A")
        if diode_pin is None:
            fail(f"no Metal1 shape under the A label of {args.plant_diode}")
        step = cells[args.plant_cell].bbox().width() + round(2.0 / dbu)
        diode_offset = kdb.Trans(offset.disp + kdb.Vector(step, 0))
        diode_center = (diode_offset * diode_pin).bbox().center()
        footprints.insert(diode_offset * diode.bbox())
        for layer in (METAL1, METAL2):
            shapes[layer].insert(square(diode_center, cover))
        shapes[VIA1].insert(square(diode_center, half))
        for point in (center, diode_center):
            shapes[VIA2].insert(square(point, half))
        bridge = [center, kdb.Point(diode_center.x, center.y), diode_center]
        shapes[METAL3].insert(kdb.Path(bridge, width, round(width / 2), round(width / 2)))

    # CLEARANCE
    # Nothing of the clip may touch the planted cells or their wiring, or the wire would pick
    # up a diode or another gate.
    margin = round(1.0 / dbu)
    for layer, region in shapes.items():
        keep_out = region.sized(margin) + (footprints.sized(margin) if layer in (METAL1, VIA1) else kdb.Region())
        index = layout.find_layer(*layer)
        if index is None:
            continue
        near = kdb.Region(top.begin_shapes_rec_touching(index, keep_out.bbox()))
        if not near.interacting(keep_out).is_empty():
            fail(f"the planted cells at {args.plant_at} or their wiring would touch layer {layer[0]}/{layer[1]} of the clip")

    top.insert(kdb.CellInstArray(cells[args.plant_cell].cell_index(), offset))
    if args.plant_diode:
        top.insert(kdb.CellInstArray(cells[args.plant_diode].cell_index(), diode_offset))
    for layer, region in shapes.items():
        top.shapes(layout.layer(*layer)).insert(region)
    area_um2 = kdb.Region(wire).area() * dbu * dbu
    joined = f", diode {args.plant_diode} through Metal3" if args.plant_diode else ", no diode"
    print(f"planted {args.plant_cell} at {spot.x:.2f},{spot.y:.2f}, {args.plant_pin} on a "
          f"{args.plant_length:.0f} um Metal2 wire ({area_um2:.1f} um2){joined}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--window", required=True, type=parse_window, help="X1,Y1,X2,Y2 in um")
    parser.add_argument("--plant-cell", help="standard cell to add with a long wire on its input")
    parser.add_argument("--plant-pin", default="A")
    parser.add_argument("--plant-at", help="X,Y in um of the planted cell's origin")
    parser.add_argument("--plant-length", type=float, default=2000.0, help="wire length in um")
    parser.add_argument("--plant-diode", help="diode cell to join to the input through Metal3")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    source = layout.cell(args.top)
    if source is None:
        fail(f"no cell {args.top} in {args.gds}")

    # CLIP
    window = args.window.to_itype(layout.dbu)
    clip_index = layout.clip(source.cell_index(), window)
    clip = layout.cell(clip_index)
    if clip.bbox().empty():
        fail(f"window {args.window} holds nothing of {args.top}")

    # The planted cell is taken from the whole layout, before the cells outside the window go.
    if args.plant_cell:
        if not args.plant_at:
            fail("--plant-cell needs --plant-at")
        plant(layout, clip, args)
    for cell in layout.top_cells():
        if cell.cell_index() != clip_index:
            cell.prune_cell()
    clip.name = args.top

    layout.write(args.out)
    box = clip.dbbox()
    print(f"wrote {args.out}: {args.top} {box.width():.1f} x {box.height():.1f} um, {layout.cells()} cells")


if __name__ == "__main__":
    main()
