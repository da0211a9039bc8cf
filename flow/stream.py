import os
import re
import sys

import klayout.db as db

definition, stream, top_name = sys.argv[1], sys.argv[2], sys.argv[3]
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
macros = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
]

# LAYOUT FROM DEF AND LEF
# LEF paths are absolute, so that the vias are found wherever the DEF lies.
technology = db.Technology()
technology.load(os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/sg13g2.map"
config.lef_files = [kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
                    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + \
                   [kit + "/sg13g2_sram/lef/" + name + ".lef" for name in macros]
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(top_name)

# CELL LAYOUTS
# The DEF reader leaves each cell as its LEF abstract; those are emptied and
# filled from the kit's GDS. Via cells stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in [kit + "/sg13g2_stdcell/gds/sg13g2_stdcell.gds"] + \
            [kit + "/sg13g2_sram/gds/" + name + ".gds" for name in macros]:
    layout.read(name)

# TOP CELL ONLY
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)
# A few corner and tap cells of the SRAM layouts are empty by design.
empty_by_design = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not empty_by_design.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
merged.write(stream)
print(f"{stream}: {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
