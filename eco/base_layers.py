# Base layers of an edited GDS against the released one
# klayout -b -r eco/base_layers.py -rd released=GDS -rd edited=GDS [-rd threads=N]
import os
import sys
import time

import pya


# KLayout ends with status 0 on SystemExit, so a fault is written out and the
# process left at once
def fail(message):
    sys.stdout.flush()
    sys.stderr.write("base layers: " + message + "\n")
    sys.stderr.flush()
    os._exit(1)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail("missing -rd " + name)
    return value


# A metal-only edit may change Metal1 to TopMetal2 and the vias between them
# (SG13G2 layer numbers), with every datatype of those layers: drawing, pin,
# text and fill. Every other layer is a base layer.
metal_stack = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
    50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
    133: "TopVia2", 134: "TopMetal2",
}
names = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 14: "pSD", 16: "DigiBnd", 25: "SRAM",
    28: "SalBlock", 31: "NWell", 32: "nBuLay", 44: "ThickGateOx", 46: "PWell", 63: "TEXT",
    99: "Recog", 189: "prBoundary",
}
datatypes = {0: "drawing", 2: "pin", 4: "boundary", 21: "block", 22: "filler", 23: "nofill", 31: "diode"}


def load(path):
    if not os.path.isfile(path):
        fail("no file " + path)
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail("%s has %d top cells" % (path, len(layout.top_cells())))
    return layout


class Sum(pya.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.value += obj


started = time.time()
threads = int(argument("threads", "4"))
released_path = argument("released")
edited_path = argument("edited")
released = load(released_path)
edited = load(edited_path)
if released.top_cell().name != edited.top_cell().name:
    fail("top cells differ: %s and %s" % (released.top_cell().name, edited.top_cell().name))
if abs(released.dbu - edited.dbu) > 1e-12:
    fail("database units differ")

pairs = set()
for layout in (released, edited):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in metal_stack:
            pairs.add((info.layer, info.datatype))
for required in ((1, 0), (5, 0), (6, 0)):
    if required not in pairs:
        fail("no shape layer %d/%d in either GDS" % required)


def shapes(layout, pair, flags=pya.Shapes.SAll):
    index = layout.find_layer(*pair)
    if index is None:
        return None
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = flags
    return iterator


# Flat comparison in tiles, so that the partitions' cells, placed through the
# merged hierarchy at the top, count like the level's own shapes
def compare_polygons(pair):
    processor = pya.TilingProcessor()
    for name, layout in (("released", released), ("edited", edited)):
        iterator = shapes(layout, pair)
        processor.input(name, iterator if iterator is not None else pya.Region())
    processor.dbu = released.dbu
    processor.tile_size(400, 400)
    processor.threads = threads
    difference = pya.Region()
    area = Sum()
    processor.output("difference", difference)
    processor.output("area", area)
    processor.queue("_output(difference, released ^ edited); _output(area, _tile ? released.area(_tile.bbox) : 0)")
    processor.execute("base layer %d/%d" % pair)
    return area.value * released.dbu * released.dbu, difference


def texts(layout, pair):
    found = []
    iterator = shapes(layout, pair, pya.Shapes.STexts)
    while iterator is not None and not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.append((text.string, text.x, text.y))
        iterator.next()
    return sorted(found)


failed = []
print("base layers: %s against %s, top cell %s" % (edited_path, released_path, released.top_cell().name))
print("%-24s %14s %10s %8s" % ("layer", "area um2", "xor", "texts"))
for pair in sorted(pairs):
    area, difference = compare_polygons(pair)
    released_texts = texts(released, pair)
    edited_texts = texts(edited, pair)
    text_changes = len(set(released_texts) ^ set(edited_texts)) + abs(len(released_texts) - len(edited_texts))
    label = "%d/%d %s.%s" % (pair[0], pair[1], names.get(pair[0], "layer%d" % pair[0]),
                             datatypes.get(pair[1], str(pair[1])))
    print("%-24s %14.3f %10d %8s" % (label, area, difference.count(), "changed" if text_changes else len(released_texts)))
    if difference.count() or text_changes:
        box = difference.bbox()
        where = " near (%.3f, %.3f) um" % (box.center().x * released.dbu, box.center().y * released.dbu) if difference.count() else ""
        failed.append("%s: %d shapes differ, %d texts%s" % (label, difference.count(), text_changes, where))

print("base layers: %d layer and datatype pairs compared in %.0f s" % (len(pairs), time.time() - started))
if failed:
    for line in failed:
        print("base layers: changed " + line)
    fail("%d base layers changed by the edit" % len(failed))
print("base layers: every base layer as released")
