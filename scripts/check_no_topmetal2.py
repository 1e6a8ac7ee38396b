# Usage: $PYTHON_EXE scripts/check_no_topmetal2.py LAYOUT.gds
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"FAIL topmetal2      {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: check_no_topmetal2.py LAYOUT.gds")
layout_file = sys.argv[1]
if not os.path.isfile(layout_file):
    fail(f"{layout_file} does not exist")

# KIT LAYERS
# Every purpose of TopMetal2 (drawing, pin, label, fill and so on) counts.
properties = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if not os.path.isfile(properties):
    fail(f"no layer properties at {properties}")
numbers = set()
for entry in ElementTree.parse(properties).getroot().iter("properties"):
    name = entry.findtext("name") or ""
    source = entry.findtext("source") or ""
    match = re.match(r"(\d+)/\d+", source)
    if name.split(".")[0] == "TopMetal2" and match:
        numbers.add(int(match.group(1)))
if not numbers:
    fail(f"{properties} names no TopMetal2 layer")

# SHAPES
layout = db.Layout()
try:
    layout.read(layout_file)
except RuntimeError as error:
    fail(f"cannot read {layout_file}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{layout_file} has {len(tops)} top cells")
top = tops[0]
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in numbers:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        if found < 5:
            box = shapes.shape().bbox().transformed(shapes.trans())
            print(f"  {info.layer}/{info.datatype} in {shapes.cell().name} at {box.to_dtype(layout.dbu)}")
        found += 1
        shapes.next()

layers = ", ".join(str(number) for number in sorted(numbers))
if found:
    fail(f"{found} shapes on TopMetal2 (layer {layers}) in {top.name}")
print(f"PASS topmetal2      no shape on TopMetal2 (layer {layers}) in {top.name}")
