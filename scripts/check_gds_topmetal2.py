#!/usr/bin/env python3
import os
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL check_gds_topmetal2: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: check_gds_topmetal2.py GDS")
gds = sys.argv[1]
if not os.path.isfile(gds):
    fail(f"GDS {gds} not found")

# LAYER NUMBER FROM THE KIT
layer_map = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
try:
    with open(layer_map) as handle:
        entries = [line.split() for line in handle if line.startswith("TopMetal2 ")]
except OSError as error:
    fail(f"cannot read the kit's layer map {layer_map}: {error}")
numbers = {int(entry[-2]) for entry in entries}
if len(numbers) != 1:
    fail(f"no single TopMetal2 GDS layer in {layer_map}: {sorted(numbers)}")
topmetal2 = numbers.pop()

# SHAPES ON EVERY DATATYPE
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
tops = layout.top_cells()
if not tops:
    fail(f"{gds} has no top cell")
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != topmetal2:
        continue
    for top in tops:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            counts[info.datatype] = counts.get(info.datatype, 0) + 1
            shapes.next()

total = sum(counts.values())
detail = ", ".join(f"{topmetal2}/{d}: {n}" for d, n in sorted(counts.items())) or f"layer {topmetal2} empty"
names = " ".join(t.name for t in tops)
if total:
    print(f"FAIL check_gds_topmetal2: {total} shapes on TopMetal2 in {names} ({detail})")
    sys.exit(1)
print(f"PASS check_gds_topmetal2: 0 shapes on TopMetal2 (GDS layer {topmetal2}, every datatype) in {names}")
