# Copy of a GDS with one fill shape of its top cell moved
# klayout -b -r eco/move_fill.py -rd in=GDS -rd out=GDS [-rd layer=1/22] [-rd dx=0.5]
import os
import sys

import pya


def fail(message):
    sys.stderr.write("move fill: " + message + "\n")
    sys.stderr.flush()
    os._exit(1)


source = globals().get("in")
target = globals().get("out")
if not source or not target:
    fail("missing -rd in or -rd out")
layer_number, datatype = (int(part) for part in globals().get("layer", "1/22").split("/"))
shift_um = float(globals().get("dx", "0.5"))

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
index = layout.find_layer(layer_number, datatype)
if index is None or top.shapes(index).is_empty():
    fail("%s has no shape on %d/%d in its top cell" % (source, layer_number, datatype))

# The lowest-left shape, so that the same one moves on every run
shape = min(top.shapes(index).each(), key=lambda item: (item.bbox().bottom, item.bbox().left))
before = shape.bbox()
shape.transform(pya.Trans(int(round(shift_um / layout.dbu)), 0))
layout.write(target)
print("move fill: %d/%d shape at (%.3f, %.3f) um moved %.3f um east into %s"
      % (layer_number, datatype, before.left * layout.dbu, before.bottom * layout.dbu, shift_um, target))
