import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
congestion = sys.argv[3] if len(sys.argv) > 3 else None
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
macros = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
]

# LAYOUT FROM DEF AND LEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
                    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + \
                   [kit + "/sg13g2_sram/lef/" + name + ".lef" for name in macros]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_routing = True
# The supply grid would hide the congestion markers.
config.produce_special_routing = congestion is None
config.produce_pins = True

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()

def draw_markers(layer, color, boxes):
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    markers = layout.layer(layer, 0)
    for box in boxes:
        top.shapes(markers).insert(db.DBox(*box))
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)


# CONGESTION MARKERS
# Each overflowing gcell of the global router's report is drawn in red.
if congestion:
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(congestion) as report:
        boxes = [[float(value) for value in found.groups()] for found in map(pattern.search, report) if found]
    draw_markers(10000, 0xff0000, boxes)

# SPARE CELL MARKERS
# With PICTURE_SPARES naming a spare-cell list (scripts/check_spares.tcl),
# a solid magenta square of 40 um is drawn over each spare cell.
spares = os.environ.get("PICTURE_SPARES")
if spares:
    row = re.compile(r"^\s*\d+\s+spare_\S+\s+\S+\s+([-\d.]+)\s+([-\d.]+)\s*$")
    with open(spares) as listing:
        points = [[float(value) for value in found.groups()] for found in map(row.match, listing) if found]
    draw_markers(10001, 0xff00ff, [(x - 18, y - 18, x + 22, y + 22) for x, y in points])

# PICTURE
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "1600"))
view.save_image(picture, width, width * 11 // 16)
