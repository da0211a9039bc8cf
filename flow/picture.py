import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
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
config.produce_special_routing = True
config.produce_pins = True

# PICTURE
view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, 1600, 1100)
