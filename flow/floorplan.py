#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

# SIZING
TREE_REPAIR_GROWTH = 0.10   # cell area added by the clock tree and repair, measured in run 002 (0.579 to 0.637 mm2)
FIT_TOLERANCE = 0.01        # utilization points a netlist may lie over the target
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_STEP = 3.36           # common multiple of the 0.42 and 0.48 track pitches
MARGIN_STEP = 30.24         # common multiple of the track step and the row height, for the core's corner

# PAD RING
# From the die edge inward: the seal ring, its clearance to the bond pads, the bond pads, the
# pads and the supply ring. The seal ring cell drawn by the kit for a given die has its
# EdgeSeal metal from 32.2 to 36.4 um inside the die edge. The kit's rule Pad.d asks 7.5 um
# from a pad opening to the seal ring; the recommended 25 um is kept.
PAD_DEPTH = 180.0
PAD_WIDTH = 80.0
BOND_PAD = 70.0             # bondpad_70x70, on the outer edge of every pad
SEAL_RING = 36.4
SEAL_TO_BOND_PAD = 25.0
IO_OFFSET = SEAL_RING + SEAL_TO_BOND_PAD + BOND_PAD   # die edge to the outer edge of the pads
RING_SPACE = 40.0           # least gap from the core to the pads, for the supply ring

# MACRO ROWS
MACRO_HALO = 10.0           # placement keep-out around every macro
MACRO_GAP = 10.0            # between two macros of one row
MIDDLE_GAP = 6.0            # between the back-to-back middle rows
EDGE_PAIR_GAP = 80.0        # between u_edge0 and u_edge1, a passage for the south pads
MIN_COLUMN = 100.0          # least width of each crossing column beside the middle rows
MIN_CHANNEL = 300.0         # least height of channels A and B
COLUMN_DENSITY = 40         # percent; the columns carry the nets between channels A and B
PAD_STRIP = 10.0            # along the core edge, left out of the column blockages for the pad-side cells

SRAM_1P_32 = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_1P_64 = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_2P_32 = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_1P_32_LONG = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
SRAM_1P_64_LONG = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SRAM_2P_32_LONG = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# OUTLINES
# Each outline is sized once and kept from then on. A netlist that no longer fits it at its
# target utilization stops the stage. Rows run from the south, and each lists its macros from
# west to east. R0 leaves the pins (y = 0 of the macro) on the bottom edge, MX on the top. A row
# is centred, or set against the west edge of the core. The middle rows stand back to back, and
# the columns beside them carry the nets between channels A and B.
#
# release: sized from the netlist at the RTL freeze for 56% utilization.
# compact: the low-power release in a die of at most 5.48 mm2, 427 rows by 3,363 sites. The ring
# leaves the middle upper row, where it left 57 um columns, for the east end of the north row,
# beside the record port's pads. The SPI region shrinks to the north-east bay that remains.
# long: the long-burst derivative on the 1,024-word macros, sized from its first synthesis for 56%
# utilization. The rows are those of the compact outline, so both middle rows are bank pairs and
# leave side regions of about 377 um, wide enough for logic, which no column blockage keeps out.
# The crossing check still counts the nets through them. The edge SRAMs are 336 um high, so the
# passage between them stands over the clk pad, where the tree's root buffer and trunk enter the
# core; with the row centred, the root stood beside u_edge1's far corner.
OUTLINES = {
    "release": {
        "core": (1742.40, 1742.58),
        "target_utilization": 0.56,
        "mouth": None,
        "rows": [
            ("south", "MX", "north", "centre", [("u_edge0", SRAM_1P_32), ("u_edge1", SRAM_1P_32)]),
            ("middle_lower", "R0", "south", "centre", [("u_bank_res_sum", SRAM_2P_32), ("u_bank_res_sq", SRAM_2P_32)]),
            ("middle_upper", "MX", "north", "centre", [("u_bank_count", SRAM_2P_32), ("u_ring", SRAM_1P_64)]),
            ("north", "R0", "south", "west", [("u_bank_env_sum", SRAM_2P_32), ("u_bank_env_sq", SRAM_2P_32)]),
        ],
    },
    "compact": {
        "core": (1614.24, 1614.06),
        "target_utilization": 0.664,
        "mouth": (60.0, 40.0),
        "rows": [
            ("south", "MX", "north", "centre", [("u_edge0", SRAM_1P_32), ("u_edge1", SRAM_1P_32)]),
            ("middle_lower", "R0", "south", "centre", [("u_bank_res_sum", SRAM_2P_32), ("u_bank_res_sq", SRAM_2P_32)]),
            ("middle_upper", "MX", "north", "centre", [("u_bank_count", SRAM_2P_32), ("u_bank_env_sum", SRAM_2P_32)]),
            ("north", "R0", "south", "west", [("u_bank_env_sq", SRAM_2P_32), ("u_ring", SRAM_1P_64)]),
        ],
    },
    "long": {
        "core": (2135.52, 2135.70),
        "target_utilization": 0.56,
        "mouth": None,
        "columns": False,
        "south_gap_over": "u_pad_clk",
        "rows": [
            ("south", "MX", "north", "centre", [("u_edge0", SRAM_1P_32_LONG), ("u_edge1", SRAM_1P_32_LONG)]),
            ("middle_lower", "R0", "south", "centre",
             [("u_bank_res_sum", SRAM_2P_32_LONG), ("u_bank_res_sq", SRAM_2P_32_LONG)]),
            ("middle_upper", "MX", "north", "centre",
             [("u_bank_count", SRAM_2P_32_LONG), ("u_bank_env_sum", SRAM_2P_32_LONG)]),
            ("north", "R0", "south", "west", [("u_bank_env_sq", SRAM_2P_32_LONG), ("u_ring", SRAM_1P_64_LONG)]),
        ],
    },
}
# Partial blockages at the column mouths, as deep into each channel and as far under the middle
# rows as given, where the crossing nets turn into the columns
MIN_BAY = 100.0             # least width of the north-east bay beside the north row, for the north pads' nets

# Sides of the signal ports, as the specification gives them. fe_time may sit on either of its two sides.
PORT_SIDES = {
    "clk": ["south"], "rst_n": ["south"], "test_mode": ["south"], "scan_en": ["south"],
    "fe_clk": ["west"], "fe_edge": ["west"], "fe_env": ["west"], "fe_time": ["west", "south"],
    "rec_clk": ["east"], "rec_valid": ["east"], "rec_data": ["east"],
    "spi_sck": ["north"], "spi_cs_n": ["north"], "spi_mosi": ["north"], "spi_miso": ["north"],
    "gate_out": ["north"], "sts_done": ["north"], "sts_err": ["north"],
}

CORE_SUPPLY_PAIRS = {"north": 2, "south": 2, "east": 1, "west": 1}


def bits(port, width):
    return [f"u_pad_{port}_{i}" for i in range(width)]


# PAD ORDER
# North and south run west to east, east and west run south to north.
# Supply pads stand between signal pads, and no two supply pads are neighbours.
PAD_ORDER = {
    "west": (bits("fe_time", 12)[0:4][::-1]
             + ["u_pad_vdd_w0", "u_pad_fe_clk", "u_pad_fe_edge", "u_pad_iovss_w"]
             + bits("fe_env", 8)[0:4] + ["u_pad_iovdd_w"] + bits("fe_env", 8)[4:8] + ["u_pad_vss_w0"]),
    "south": (bits("fe_time", 12)[4:8] + ["u_pad_vdd_s0"] + bits("fe_time", 12)[8:10] + ["u_pad_vss_s0"]
              + bits("fe_time", 12)[10:12] + ["u_pad_iovdd_s", "u_pad_clk", "u_pad_iovss_s", "u_pad_rst_n",
                                              "u_pad_vdd_s1", "u_pad_test_mode", "u_pad_scan_en", "u_pad_vss_s1"]),
    "east": (["u_pad_vdd_e0"] + bits("rec_data", 8)[0:3] + ["u_pad_iovdd_e"] + bits("rec_data", 8)[3:6]
             + ["u_pad_iovss_e"] + bits("rec_data", 8)[6:8] + ["u_pad_rec_valid", "u_pad_rec_clk", "u_pad_vss_e0"]),
    "north": (["u_pad_vdd_n0", "u_pad_gate_out", "u_pad_vss_n0", "u_pad_sts_done", "u_pad_iovdd_n",
               "u_pad_sts_err", "u_pad_vdd_n1", "u_pad_spi_sck", "u_pad_iovss_n", "u_pad_spi_cs_n",
               "u_pad_vss_n1", "u_pad_spi_mosi", "u_pad_spi_miso"]),
}


def pad_centre(side, pad, die):
    """Centre of a pad along its edge, as the pad placer spreads the pads: evenly between the
    corner cells, with equal whole-micron spaces before the first, between pads and after the last."""
    pads = PAD_ORDER[side]
    start = IO_OFFSET + PAD_DEPTH
    space = math.floor((die - 2 * start - len(pads) * PAD_WIDTH) / (len(pads) + 1))
    return start + space + pads.index(pad) * (PAD_WIDTH + space) + PAD_WIDTH / 2


def port_of(pad):
    name = pad[len("u_pad_"):]
    base = re.sub(r"_\d+$", "", name)
    return base if base in PORT_SIDES else name


def is_supply(pad):
    return re.match(r"u_pad_(io)?(vdd|vss)_", pad) is not None


def check_pad_order():
    """Every pad once, every signal on its side, supply counts per side."""
    errors = []
    seen = [pad for side in PAD_ORDER.values() for pad in side]
    if len(seen) != len(set(seen)):
        errors.append("a pad is listed twice")
    for side, pads in PAD_ORDER.items():
        letter = side[0]
        core = [p for p in pads if re.match(rf"u_pad_(vdd|vss)_{letter}\d$", p)]
        io = [p for p in pads if re.match(rf"u_pad_io(vdd|vss)_{letter}$", p)]
        if len(core) != 2 * CORE_SUPPLY_PAIRS[side] or len(io) != 2:
            errors.append(f"{side}: {len(core)} core and {len(io)} I/O supply pads")
        for pad in pads:
            if not is_supply(pad) and side not in PORT_SIDES.get(port_of(pad), []):
                errors.append(f"{pad} is on the {side} side")
        for first, second in zip(pads, pads[1:]):
            if is_supply(first) and is_supply(second):
                errors.append(f"{side}: supply pads {first} and {second} are neighbours")
    return errors


# LEF SIZES
def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def bond_pad_lef():
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "bondpad_70x70.lef")


def kit_lefs():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return [
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
        bond_pad_lef(),
    ] + [os.path.join(kit, "sg13g2_sram", "lef", f"{m}.lef") for m in sram_masters()]


def sram_masters():
    """Every SRAM master that an outline places."""
    return sorted({master for outline in OUTLINES.values() for *_, row in outline["rows"] for _, master in row})


# NETLIST AREA
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def tcl_setting(name):
    """A value of the flow settings, a word or a braced list."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")
    with open(path) as handle:
        match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)", handle.read(), re.M)
    if not match:
        sys.exit(f"floorplan: {path} does not set {name}")
    return match.group(1).strip("{}").split()


def netlist_area(path, macros):
    words = tcl_setting("scan_flops")
    scan_twin = dict(zip(words[0::2], words[1::2]))
    area = {"cells": 0.0, "scan": 0.0, "macros": 0.0, "count": 0, "flops": 0, "found": []}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) not in macros:
                continue
            master = macros[match.group(1)]
            width, height = master["size"]
            if master["class"] == "BLOCK":
                area["macros"] += width * height
                area["found"].append(match.group(2).lstrip("\\"))
            elif master["class"] == "CORE":
                area["cells"] += width * height
                area["count"] += 1
                twin = scan_twin.get(match.group(1))
                if twin:
                    area["flops"] += 1
                    area["scan"] += (macros[twin]["size"][0] - width) * height
    return area


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


# GEOMETRY
def derive(area, macros, outline):
    rows = OUTLINES[outline]["rows"]
    target = OUTLINES[outline]["target_utilization"]
    size = {name: macros[master]["size"] for _, _, _, _, row in rows for name, master in row}
    final_cells = (area["cells"] + area["scan"]) * (1 + TREE_REPAIR_GROWTH)
    side_util = math.sqrt((area["macros"] + final_cells) / target)

    row_widths = [sum(size[n][0] for n, _ in row) + MACRO_GAP * (len(row) - 1) for _, _, _, _, row in rows]
    row_heights = [max(size[n][1] for n, _ in row) for _, _, _, _, row in rows]
    side_fit = max(max(row_widths[1:3]) + 2 * MIN_COLUMN, row_widths[3] + MACRO_HALO + MIN_BAY,
                   sum(row_heights) + MIDDLE_GAP + 2 * MIN_CHANNEL)

    # The outline: whole rows up and whole sites across, square to within half a site.
    width, height = OUTLINES[outline]["core"]
    projected = (area["macros"] + final_cells) / (width * height)
    if projected > target + FIT_TOLERANCE or side_fit > min(width, height):
        sys.exit(f"floorplan: the netlist no longer fits the {outline} core {width} x {height} um "
                 f"(projected utilization {projected:.1%}, macro rows need {side_fit:.1f} um)")

    margin = snap_up(IO_OFFSET + PAD_DEPTH + RING_SPACE, MARGIN_STEP)
    die = max(width, height) + 2 * margin
    core = (margin, margin, margin + width, margin + height)

    # The free height is split evenly between channel A (front end, math, residual pipelines)
    # and channel B (live pipelines, ring, record port, SPI).
    # Row positions are snapped to whole cell rows, so the cut rows end cleanly at the halos.
    free = height - sum(row_heights) - MIDDLE_GAP
    channel = free / 2
    lower_y = snap_up(row_heights[0] + channel, ROW_HEIGHT)
    upper_y = snap_up(lower_y + row_heights[1] + MIDDLE_GAP, ROW_HEIGHT)
    north_y = math.floor((height - row_heights[3]) / ROW_HEIGHT) * ROW_HEIGHT

    placement = {}
    orients = {n: orient for _, orient, _, _, row in rows for n, _ in row}

    def put(name, x, y):
        x = round(x / SITE_WIDTH) * SITE_WIDTH
        orient = orients[name]
        placement[name] = {"x": round(margin + x, 3), "y": round(margin + y, 3), "orient": orient,
                           "width": size[name][0], "height": size[name][1]}

    # The south row leaves a passage for the south pads between its macros. The middle rows are
    # centred, so the upper row sets the columns. The north row stands against the west edge and
    # leaves the north-east bay for SPI and the register file.
    row_ys = (0.0, lower_y, upper_y, north_y)
    for index in (0, 2, 1, 3):
        name, _, _, align, row = rows[index]
        row_y = row_ys[index]
        gap = EDGE_PAIR_GAP if name == "south" else MACRO_GAP
        span = sum(size[member][0] for member, _ in row) + gap * (len(row) - 1)
        x = (width - span) / 2 if align == "centre" else 0.0
        over = OUTLINES[outline].get("south_gap_over")
        if name == "south" and over:
            first = size[row[0][0]][0]
            x = pad_centre("south", over, max(width, height) + 2 * margin) - margin - first - gap / 2
        for member, _ in row:
            # A macro lower than the north row stands against the core's top edge, so that no rows
            # are left behind it, cut off from the channel.
            lift = 0.0
            if name == "north":
                lift = math.floor((row_heights[index] - size[member][1]) / ROW_HEIGHT) * ROW_HEIGHT
            put(member, x, row_y + lift)
            x = x + size[member][0] + gap
    upper = row_widths[2]
    column = (width - upper) / 2

    # Partial blockages over the crossing columns keep their tracks for the nets between the channels.
    column_low = lower_y
    column_high = upper_y + row_heights[2]
    columns = [
        (margin + PAD_STRIP, margin + column_low, margin + column - MACRO_HALO, margin + column_high),
        (margin + width - column + MACRO_HALO, margin + column_low, margin + width - PAD_STRIP, margin + column_high),
    ]
    mouths = []
    if OUTLINES[outline]["mouth"]:
        depth, reach = OUTLINES[outline]["mouth"]
        for low, high in ((column_low - depth, column_low), (column_high, column_high + depth)):
            mouths.append((margin + PAD_STRIP, margin + low, margin + column + reach, margin + high))
            mouths.append((margin + width - column - reach, margin + low, margin + width - PAD_STRIP, margin + high))

    return {
        "die": [0.0, 0.0, round(die, 3), round(die, 3)],
        "core": [round(c, 3) for c in core],
        "core_width": round(width, 3),
        "core_height": round(height, 3),
        "outline": outline,
        "frozen_core": list(OUTLINES[outline]["core"]),
        "projected_utilization": round(projected, 4),
        "side_from_utilization": round(side_util, 1),
        "side_from_macros": round(side_fit, 1),
        "channel_height": round(channel, 1),
        "column_width": round(column, 1),
        "io_offset": round(IO_OFFSET, 3),
        "bond_pad": BOND_PAD,
        "seal_ring": SEAL_RING,
        "seal_to_bond_pad": SEAL_TO_BOND_PAD,
        "target_utilization": target,
        "tree_repair_growth": TREE_REPAIR_GROWTH,
        "netlist": area,
        "macro_halo": MACRO_HALO,
        "macros": placement,
        "macro_masters": {n: m for _, _, _, _, row in rows for n, m in row},
        "pins_face": {n: faces for _, _, faces, _, row in rows for n, _ in row},
        "columns": [[round(v, 3) for v in box] for box in columns],
        "column_blockages": OUTLINES[outline].get("columns", True),
        "mouths": [[round(v, 3) for v in box] for box in mouths],
        "column_density": COLUMN_DENSITY,
        "pads": PAD_ORDER,
        "port_sides": PORT_SIDES,
    }


def tcl_list(items):
    return "{" + " ".join(str(i) for i in items) + "}"


def write_tcl(plan, path):
    lines = [
        f"set fp_die {tcl_list(plan['die'])}",
        f"set fp_core {tcl_list(plan['core'])}",
        f"set fp_io_offset {plan['io_offset']}",
        f"set fp_bond_pad {plan['bond_pad']}",
        f"set fp_macro_halo {plan['macro_halo']}",
        f"set fp_column_density {plan['column_density']}",
    ]
    for side, pads in plan["pads"].items():
        lines.append(f"set fp_pads_{side} {tcl_list(pads)}")
    lines.append("set fp_macros {")
    for name, spot in plan["macros"].items():
        lines.append(f"    {{{name} {plan['macro_masters'][name]} {spot['x']} {spot['y']} {spot['orient']}}}")
    lines.append("}")
    lines.append("set fp_columns {")
    blocked = plan["columns"] if plan["column_blockages"] else []
    for box in blocked + plan["mouths"]:
        lines.append(f"    {tcl_list(box)}")
    lines.append("}")

    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Lay out the pfp_chip floorplan in one of its outlines.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tcl", required=True, help="data file for the floorplan stage")
    parser.add_argument("--json", required=True, help="data file for the placement check")
    parser.add_argument("--outline", default="release", choices=sorted(OUTLINES))
    args = parser.parse_args()

    errors = check_pad_order()
    if errors:
        sys.exit("floorplan: " + "; ".join(errors))

    macros = read_lef_macros(kit_lefs())
    area = netlist_area(args.netlist, macros)
    if area["count"] == 0:
        sys.exit(f"floorplan: no standard cells found in {args.netlist}")
    rows = OUTLINES[args.outline]["rows"]
    for _, _, _, _, row in rows:
        for name, _ in row:
            if not any(re.search(rf"(^|[./]){name}[./]u_mem$", found) for found in area["found"]):
                sys.exit(f"floorplan: macro {name} is missing from {args.netlist}")
    if len(area["found"]) != sum(len(row) for _, _, _, _, row in rows):
        sys.exit(f"floorplan: unexpected macros in {args.netlist}: {area['found']}")
    plan = derive(area, macros, args.outline)
    write_tcl(plan, args.tcl)
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=1)

    print(f"cells {area['count']}, {area['cells'] / 1e6:.3f} mm2, {area['flops']} flops "
          f"(+{area['scan'] / 1e6:.3f} mm2 scan), macros {area['macros'] / 1e6:.3f} mm2")
    print(f"{args.outline} core {plan['core_width']} x {plan['core_height']} um, projected utilization "
          f"{plan['projected_utilization']:.1%} (the netlist alone would size {plan['side_from_utilization']} um, "
          f"the macro rows {plan['side_from_macros']} um), die {plan['die'][2]} um, channels "
          f"{plan['channel_height']} um, columns {plan['column_width']} um")


if __name__ == "__main__":
    main()
