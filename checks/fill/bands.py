# Fill-free bands around the partition outlines, measured on a level's GDS
# klayout -b -r bands.py -rd level=partition|top -rd gds=FINAL.gds -rd def=LEVEL.def
#   [-rd partition_def=PARTITION.def]
import os
import sys
import tomllib

import pya


def fail(message):
    sys.stderr.write("bands: " + message + "\n")
    sys.stderr.flush()
    os._exit(1)


def argument(name):
    value = globals().get(name)
    if value is None:
        fail("missing -rd " + name)
    return value


level = argument("level")
gds_path = argument("gds")
def_path = argument("def")
settings_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "fill", "settings.toml")
with open(settings_path, "rb") as handle:
    band = tomllib.load(handle)["band"]

# A band must keep the kit's fill rules across an outline that the top
# routes against at minimum spacing (Metal3 0.21 um, TopMetal1 1.64 um):
# MFil.c 0.42 and TM1Fil.c 3.0 um to the top's wires, and half of MFil.b
# 0.6 and TM1Fil.b 3.0 um to the other level's fill.
least = {"metal": max(0.42 - 0.21, 0.6 / 2), "topmetal1": max(3.0 - 1.64, 3.0 / 2)}
for key, value in least.items():
    if band[key] < value - 1e-9:
        fail("the %s band of %.2f um is below the %.2f um that the fill rules need" % (key, band[key], value))

layers = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
banded = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
expected = banded + (["Activ"] if level == "top" else [])
fill_datatype = 22


def die_area(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = int(words[3])
            if words[:1] == ["DIEAREA"]:
                return [int(words[2]), int(words[3]), int(words[6]), int(words[7])], units
    fail("no DIEAREA in " + path)


# Outlines in database units of the GDS
layout = pya.Layout()
layout.read(gds_path)
dbu = layout.dbu
top = layout.top_cell()
box, units = die_area(def_path)
scale = 1.0 / (units * dbu)


def scaled(values):
    return pya.Box(*(int(round(value * scale)) for value in values))


level_outline = scaled(box)
outlines = []
if level == "partition":
    outlines.append(("ec_partition", level_outline))
elif level == "top":
    size, partition_units = die_area(argument("partition_def"))
    width = (size[2] - size[0]) / partition_units
    height = (size[3] - size[1]) / partition_units
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 10 and words[0] == "-" and words[2] == "ec_partition" and words[4] in ("FIXED", "PLACED"):
                if words[9] != "N":
                    fail("%s is placed %s; only N is handled" % (words[1], words[9]))
                x = int(words[6]) / units
                y = int(words[7]) / units
                outlines.append((words[1], pya.Box(int(round(x / dbu)), int(round(y / dbu)),
                                                   int(round((x + width) / dbu)), int(round((y + height) / dbu)))))
    if len(outlines) != 4:
        fail("%d partition placements in %s, 4 expected" % (len(outlines), def_path))
else:
    fail("level is partition or top")


def distance(shape, outline):
    # Distance of a box from the outline's boundary, zero where it crosses it
    inside = outline.contains(shape.p1) and outline.contains(shape.p2)
    if inside:
        return min(shape.left - outline.left, outline.right - shape.right,
                   shape.bottom - outline.bottom, outline.top - shape.top)
    gap_x = max(outline.left - shape.right, shape.left - outline.right, 0)
    gap_y = max(outline.bottom - shape.top, shape.bottom - outline.top, 0)
    if gap_x == 0 and gap_y == 0:
        return 0
    return (gap_x ** 2 + gap_y ** 2) ** 0.5


failed = False
for name in list(layers):
    index = layout.find_layer(layers[name], fill_datatype)
    fill = pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))
    count = fill.count()
    if name == "TopMetal2":
        if count:
            print("bands: TopMetal2 holds %d fill shapes, and must hold none" % count)
            failed = True
        continue
    if count and level == "partition" and name in ("Activ", "GatPoly"):
        print("bands: %s holds %d fill shapes, and the partition must hold none" % (name, count))
        failed = True
        continue
    if count == 0:
        if name in expected:
            print("bands: %-9s no fill found" % name)
            failed = True
        continue
    if name not in banded:
        outside = fill - pya.Region(level_outline)
        if not outside.is_empty():
            print("bands: %-9s %d fill shapes reach outside the level's outline" % (name, outside.count()))
            failed = True
        print("bands: %-9s %8d shapes (no band)" % (name, count))
        continue
    width = band["topmetal1"] if name == "TopMetal1" else band["metal"]
    smallest = None
    inside_band = 0
    for label, outline in outlines:
        region = pya.Region(outline)
        ring = region.sized(int(round(width / dbu))) - region.sized(-int(round(width / dbu)))
        inside_band += fill.overlapping(ring).count()
        near = fill.interacting(region.sized(int(round(10.0 / dbu))) - region.sized(-int(round(10.0 / dbu))))
        # Fill shapes are boxes or Manhattan slabs, which split into boxes
        for polygon in near.decompose_trapezoids_to_region().each():
            value = distance(polygon.bbox(), outline) * dbu
            if smallest is None or value < smallest[0]:
                smallest = (value, label, polygon.bbox())
    own = pya.Region(level_outline)
    edge = own - own.sized(-int(round(width / dbu)))
    beyond = fill.overlapping(edge).count() + (fill - own).count()
    status = "ok"
    if inside_band or beyond:
        status = "FAILED: %d shapes inside the %.2f um band, %d at the level's own edge" % (inside_band, width, beyond)
        failed = True
    closest = "none within 10 um" if smallest is None else "%.3f um (%s, %s)" % (smallest[0], smallest[1], smallest[2].to_dtype(dbu))
    print("bands: %-9s %8d shapes, band %.2f um, smallest distance %s  %s" % (name, count, width, closest, status))

if failed:
    print("bands: FAILED on %s" % gds_path)
    sys.stdout.flush()
    os._exit(1)
print("bands: passed on %s" % gds_path)
sys.stdout.flush()
