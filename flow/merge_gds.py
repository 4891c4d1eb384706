# GDS merge

import os
import sys

import pya

views = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
def_file = os.environ["MERGE_DEF"]
gds_file = os.environ["MERGE_GDS"]
top = os.environ.get("MERGE_TOP", "yardarm_dsb")

# Read the DEF with the kit's layer map and take every cell's layout from
# the kit's GDS, the SRAM's included, in place of its LEF view
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(views, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(views, "lef", "sg13g2_tech.lef"),
    os.path.join(views, "lef", "sg13g2_stdcell.lef"),
    os.path.join(views, "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
]
config.macro_resolution_mode = 2
config.macro_layout_files = [
    os.path.join(views, "gds", "sg13g2_stdcell.gds"),
    os.path.join(views, "gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds"),
]
config.dbu = 0.001

layout = pya.Layout()
layout.read(def_file, options)
print(f"merge: read {def_file}, {layout.cells()} cells")

# Every cell below the top must have come with a layout
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge: no top cell {top}")
empty = []
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        empty.append(cell.name)
if empty:
    sys.exit(f"merge: cells without layout: {' '.join(sorted(empty)[:20])}")

layout.write(gds_file)
print(f"merge: wrote {gds_file}")
