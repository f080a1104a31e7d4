import argparse
import os
import sys

import klayout.db as kdb

WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


def fail(message):
    print(f"TM2 SPACING FAIL: {message}")
    sys.exit(1)


def topmetal2_layer(map_path):
    try:
        lines = open(map_path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the layer map: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    fail(f"no TopMetal2 drawing layer in {map_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default: the only top cell")
    parser.add_argument("--report", help="write the violations as text")
    args = parser.parse_args()

    map_path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                            "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    layer, datatype = topmetal2_layer(map_path)

    # LAYOUT
    if not os.path.isfile(args.gds):
        fail(f"{args.gds} not found")
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {args.gds}, name one with --top")
        top = tops[0]
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"{args.gds} has no TopMetal2 ({layer}/{datatype}) shapes")
    metal = kdb.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        fail(f"{top.name} has no TopMetal2 ({layer}/{datatype}) shapes")

    # WIDE LINES
    # Opening by just over half the class width keeps only the parts wider than 5 um.
    dbu = layout.dbu
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal

    # SPACING
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    # Unshielded, because the wide parts lie on the same lines as the full layer and their own
    # edges would shield every real neighbour. Each place is found from both sides.
    pairs = metal.separation_check(wide, space, False, kdb.Region.Euclidian, None, run, None, False)
    violations = []
    places = set()
    for pair in pairs.each():
        place = pair.bbox()
        if place not in places:
            places.add(place)
            violations.append(pair)

    print(f"TopMetal2 ({layer}/{datatype}) in {top.name}: {metal.count()} shapes, "
          f"{wide.count()} parts wider than {WIDE_UM:g} um")
    if args.report:
        with open(args.report, "w") as report:
            for pair in violations:
                report.write(f"{pair.to_dtype(dbu)}  distance {pair.distance() * dbu:.3f}\n")
    for pair in violations[:20]:
        box = pair.bbox().to_dtype(dbu)
        print(f"  {pair.distance() * dbu:.3f} um apart over ({box.left:.2f}, {box.bottom:.2f}) "
              f"to ({box.right:.2f}, {box.top:.2f})")
    if violations:
        fail(f"{len(violations)} places where lines wider than {WIDE_UM:g} um run side by side "
             f"for over {RUN_UM:g} um less than {SPACE_UM:g} um apart")
    print("TM2 SPACING PASS")


if __name__ == "__main__":
    main()
