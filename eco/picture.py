import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
nets = {"clk": 0xd00000, "clk_root": 0x0050e0}
buffer_name = "clk_root_buffer"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
macros = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
]

# DIE AND MACROS
text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
placed = re.compile(r"- (\S+) (\S+) .*?\( (\d+) (\d+) \) (\S+)")
layout = db.Layout()
layout.dbu = 1 / units
top = layout.create_cell("eco")
view = lay.LayoutView()


def draw(layer_number, color, shapes):
    layer = layout.layer(layer_number, 0)
    for shape in shapes:
        top.shapes(layer).insert(shape)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer_number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    return properties


sizes = {}
for name in macros:
    lef = open(f"{kit}/sg13g2_sram/lef/{name}.lef").read()
    sizes[name] = [float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups()]
macro_boxes = []
for instance, master, x, y, orient in placed.findall(components):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        macro_boxes.append(db.DBox(x, y, x + width, y + height))
x0, y0, x1, y1 = die
frame = [db.DBox(x0, y0, x1, y0 + 2), db.DBox(x0, y1 - 2, x1, y1), db.DBox(x0, y0, x0 + 2, y1), db.DBox(x1 - 2, y0, x1, y1)]
layers = [draw(10000, 0x404040, frame), draw(10001, 0xc8c8d8, macro_boxes)]

# ROOT NETS, ROOT BUFFER AND ITS LOADS
# Routes are drawn 4 um wide from the DEF's centre lines, so that they show
# at die scale.
nets_section = text[text.index("\nNETS "):]
point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")
locations = {instance: (float(x) / units, float(y) / units) for instance, master, x, y, orient in placed.findall(components)}
for layer_number, (net, color) in enumerate(nets.items(), start=10002):
    match = re.search(r"\n\s*- " + re.escape(net) + r"\s(.*?);", nets_section, re.S)
    if not match:
        sys.exit(f"picture: net {net} not in {definition}")
    shapes = []
    for path in re.split(r"\+ ROUTED|NEW", match.group(1))[1:]:
        x, y = None, None
        points = []
        for found in point.finditer(path):
            x = x if found.group(1) == "*" else float(found.group(1)) / units
            y = y if found.group(2) == "*" else float(found.group(2)) / units
            points.append(db.DPoint(x, y))
        if len(points) > 1:
            shapes.append(db.DPath(points, 4.0))
    layers.append(draw(layer_number, color, shapes))
    if net == "clk_root":
        loads = re.findall(r"\( (\S+) A \)", match.group(1))
        marks = [db.DBox(locations[load][0] - 8, locations[load][1] - 8, locations[load][0] + 8, locations[load][1] + 8)
                 for load in loads if load != buffer_name]
        layers.append(draw(10010, 0xe08000, marks))
if buffer_name not in locations:
    sys.exit(f"picture: {buffer_name} not in {definition}")
x, y = locations[buffer_name]
layers.append(draw(10011, 0x00a000, [db.DBox(x - 10, y - 10, x + 22, y + 14)]))

view.show_layout(layout, False)
view.max_hier()
for properties in layers:
    view.insert_layer(view.end_layers(), properties)

# PICTURE
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
view.save_image(picture, width, width * 2 // 3)
