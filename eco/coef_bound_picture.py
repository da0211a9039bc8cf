import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
new_cells = re.compile(r"set_loader\.(eco_|restart_held)")
margin = 12.0

# PLACED CELLS
text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
placed = re.compile(r"- (\S+) (\S+) .*?\( (\d+) (\d+) \) (\S+)")
lef_sizes = {}
lef = open(os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef").read()
for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S):
    lef_sizes[name] = (float(width), float(height))
cells = []
for instance, master, x, y, orient in placed.findall(components):
    if master in lef_sizes:
        width, height = lef_sizes[master]
        x, y = float(x) / units, float(y) / units
        cells.append((instance.replace("\\", ""), master, db.DBox(x, y, x + width, y + height)))
added = [cell for cell in cells if new_cells.match(cell[0])]
if len(added) != 6:
    sys.exit(f"picture: {len(added)} new cells in {definition}, 6 expected")
window = db.DBox()
for _, _, box in added:
    window += box
window = window.enlarged(margin, margin)

layout = db.Layout()
layout.dbu = 1 / units
top = layout.create_cell("eco")
view = lay.LayoutView()


def draw(layer_number, color, shapes, fill=True):
    layer = layout.layer(layer_number, 0)
    for shape in shapes:
        top.shapes(layer).insert(shape)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer_number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if fill else 1
    return properties


old_cells = [box for name, master, box in cells
             if window.overlaps(box) and not new_cells.match(name) and not master.startswith("sg13g2_fill")]
layers = [
    draw(10000, 0xa0a0b0, old_cells, fill=False),
    draw(10001, 0x00a000, [box for _, _, box in added]),
]

# ROUTES OF THE NEW NETS
# Centre lines of every net that touches a new cell, 0.3 um wide.
nets_section = text[text.index("\nNETS "):text.index("\nEND NETS")]
point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")
shapes = []
for net in re.split(r"\n\s*- ", nets_section)[1:]:
    pins = re.findall(r"\( (\S+) \S+ \)", net.split("+ ROUTED")[0])
    if not any(new_cells.match(pin.replace("\\", "")) for pin in pins):
        continue
    for path in re.split(r"\+ ROUTED|NEW", net)[1:]:
        x, y = None, None
        points = []
        for found in point.finditer(path):
            x = x if found.group(1) == "*" else float(found.group(1)) / units
            y = y if found.group(2) == "*" else float(found.group(2)) / units
            points.append(db.DPoint(x, y))
        if len(points) > 1:
            shapes.append(db.DPath(points, 0.3))
if not shapes:
    sys.exit(f"picture: no routed net of a new cell in {definition}")
layers.append(draw(10002, 0xd00000, shapes))

view.show_layout(layout, False)
view.max_hier()
for properties in layers:
    view.insert_layer(view.end_layers(), properties)

# PICTURE
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(window)
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
view.save_image(picture, width, int(width * window.height() / window.width()))
print(f"picture: {len(added)} new cells, {len(shapes)} route segments, window {window}")
