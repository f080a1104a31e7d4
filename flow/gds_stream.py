import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

# Run as: klayout -zz -r flow/gds_stream.py -rd def_file=X.def -rd gds_file=X.gds -rd work_dir=DIR
DESIGN = "pfp_chip"
SRAMS = os.environ.get("SRAM_MASTERS", "RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist").split()


def fail(message):
    print(f"gds_stream: {message}")
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if not value:
        fail(f"missing -rd {name}=...")
    return value


# KIT VIEWS
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
lef_files = [
    f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{kit}/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
] + [f"{kit}/libs.ref/sg13g2_sram/lef/{name}.lef" for name in SRAMS]
gds_files = [
    f"{kit}/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{kit}/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
    f"{platform}/gds/bondpad_70x70.gds",
] + [f"{kit}/libs.ref/sg13g2_sram/gds/{name}.gds" for name in SRAMS]
for path in lef_files + gds_files:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

def_file = setting("def_file")
gds_file = setting("gds_file")
work_dir = setting("work_dir")
os.makedirs(work_dir, exist_ok=True)

# TECHNOLOGY COPY
# KLayout looks for the .lyt's LEF files relative to the DEF's folder, and then streams the
# routing without its vias, with only a warning. The run-time copy names every file absolutely.
tree = ElementTree.parse(os.path.join(tech_dir, "sg13g2.lyt"))
lefdef = tree.getroot().find("reader-options/lefdef")
lefdef.find("read-lef-with-def").text = "false"
lefdef.find("map-file").text = os.path.join(tech_dir, "sg13g2.map")
for old in lefdef.findall("lef-files"):
    lefdef.remove(old)
for path in lef_files:
    ElementTree.SubElement(lefdef, "lef-files").text = path
tree.getroot().find("base-path").text = tech_dir
lyt_copy = os.path.join(work_dir, "sg13g2_def.lyt")
tree.write(lyt_copy)

technology = pya.Technology()
technology.load(lyt_copy)
options = technology.load_layout_options
config = options.lefdef_config
if len(config.lef_files) != len(lef_files):
    fail(f"the technology copy lists {len(config.lef_files)} of {len(lef_files)} LEF files")

# DEF
layout = pya.Layout()
layout.read(def_file, options)
if not layout.has_cell(DESIGN):
    fail(f"{def_file} holds no design {DESIGN}")
top = layout.cell(DESIGN)
print(f"gds_stream: read {def_file}, {top.child_instances()} instances")

# CELL LAYOUTS
# Each LEF abstract that the DEF places is emptied and filled with the kit's own GDS cell.
sources = []
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    sources.append((path, library))

via_cells = re.compile(r"^VIA_")
masters = [layout.cell(index) for index in top.each_child_cell()]
missing = []
for master in masters:
    if via_cells.match(master.name):
        continue
    found = next(((path, lib) for path, lib in sources if lib.has_cell(master.name)), None)
    if found is None:
        missing.append(master.name)
        continue
    master.clear()
    master.copy_tree(found[1].cell(master.name))
if missing:
    fail(f"no GDS for {', '.join(sorted(missing))}")

# LAYERS
# Placement blockages, outlines and regions have no mask layer and are dropped.
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer < 0 or info.datatype < 0:
        print(f"gds_stream: dropped layer {info.to_s()}")
        layout.delete_layer(index)

for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    fail(f"a second top cell {other.name} was read")

# WRITE
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
os.makedirs(os.path.dirname(os.path.abspath(gds_file)), exist_ok=True)
layout.write(gds_file, save)
print(f"gds_stream: wrote {gds_file}, {len(masters)} masters")
