# Bad inputs of the band check, written from a level's fill GDS: one Metal3
# fill shape moved to 0.2 um inside the outline, or no fill at all
# klayout -b -r band_case.py -rd fill=FILL.gds -rd def=LEVEL.def -rd case=moved|empty -rd out=BAD.gds
import os
import sys

import pya

layout = pya.Layout()
layout.read(fill)
top = layout.top_cell()

# Left edge of the level's outline
left = None
with open(globals()["def"]) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = int(words[3])
        if words[:1] == ["DIEAREA"]:
            left = int(round(int(words[2]) / units / layout.dbu))
            break
if left is None:
    sys.stderr.write("band_case: no DIEAREA\n")
    os._exit(1)
index = layout.find_layer(30, 22)
if index is None or top.shapes(index).is_empty():
    sys.stderr.write("band_case: no Metal3 fill in %s\n" % fill)
    os._exit(1)

if case == "moved":
    shape = next(iter(top.shapes(index).each()))
    box = shape.bbox()
    step = int(round(0.2 / layout.dbu))
    moved = box.moved(left + step - box.left, 0)
    shape.box = moved
    print("band_case: Metal3 fill %s moved to %s" % (box.to_dtype(layout.dbu), moved.to_dtype(layout.dbu)))
elif case == "empty":
    for layer in layout.layer_indexes():
        layout.clear_layer(layer)
    print("band_case: every fill shape removed")
else:
    sys.stderr.write("band_case: case is moved or empty\n")
    os._exit(1)
layout.write(out)
