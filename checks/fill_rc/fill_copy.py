#!/usr/bin/env python3
"""Copy of a level's layout with its metal fill as grounded wires, for extraction."""

import argparse
import os
import re
import sys

import klayout.db as db

# Fill datatype 22 on each metal; Activ and GatPoly fill add no wire capacitance
METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}
FILL_DATATYPE = 22
DEVICE_LAYERS = {1: "Activ", 5: "GatPoly"}
NET = "FILL"


def read_fill(path):
    """Boxes of the fill by DEF layer, in database units of 1 nm."""
    boxes = {name: [] for name in METALS.values()}
    if path is None:
        return boxes, "no fill given"
    if not os.path.exists(path):
        return boxes, f"no fill file {path}"
    layout = db.Layout()
    layout.read(path)
    if layout.dbu != 0.001:
        raise ValueError(f"{path}: database unit {layout.dbu} um, want 0.001")
    tops = layout.top_cells()
    if not tops:
        return boxes, f"{path} holds no cell"
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells, want one")
    top = tops[0]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.begin_shapes_rec(index)
        if shapes.at_end():
            continue
        if info.datatype != FILL_DATATYPE:
            raise ValueError(f"{path}: shapes on {info.layer}/{info.datatype}, which is no fill datatype")
        if info.layer in DEVICE_LAYERS:
            continue
        if info.layer not in METALS:
            raise ValueError(f"{path}: fill on layer {info.layer}, which is no metal of the levels")
        layer = METALS[info.layer]
        while not shapes.at_end():
            polygon = shapes.shape().polygon.transformed(shapes.trans())
            shapes.next()
            if polygon.is_box():
                boxes[layer].append(polygon.bbox())
                continue
            # Rectilinear polygons split into boxes
            for part in polygon.decompose_trapezoids(db.Polygon.TD_simple):
                box = part.bbox()
                if part.area() != box.area():
                    raise ValueError(f"{path}: a fill shape on {layer} is not rectilinear at {box}")
                boxes[layer].append(box)
    return boxes, f"fill from {path}"


def wire(layer, box):
    """DEF path segments that cover one box exactly. A path's width must be
    even, because its centre line is on the 1 nm grid, so a box that is odd
    both ways is written as two paths one unit apart."""
    width, height = box.width(), box.height()
    if height % 2 == 0:
        y = (box.bottom + box.top) // 2
        return [f"{layer} {height} + SHAPE FILLWIRE ( {box.left} {y} ) ( {box.right} {y} )"]
    if width % 2 == 0:
        x = (box.left + box.right) // 2
        return [f"{layer} {width} + SHAPE FILLWIRE ( {x} {box.bottom} ) ( {x} {box.top} )"]
    lines = []
    for bottom in (box.bottom, box.bottom + 1):
        y = bottom + (height - 1) // 2
        lines.append(f"{layer} {height - 1} + SHAPE FILLWIRE ( {box.left} {y} ) ( {box.right} {y} )")
    return lines


def write_copy(source, boxes, target):
    """The DEF with one more special net, FILL, that holds the fill. It is a
    ground net of its own because floating shapes on VSS fail the grid's
    connectivity check, which the drop analysis runs first. The extraction
    treats both ground nets alike."""
    written = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            stripped = line.strip()
            if "FILLWIRE" in line or stripped.startswith(f"- {NET} "):
                raise ValueError(f"{source} holds fill wires or a {NET} net already")
            if not any(boxes.values()):
                out.write(line)
                continue
            count = re.match(r"^SPECIALNETS (\d+) ;$", stripped)
            if count:
                line = f"SPECIALNETS {int(count.group(1)) + 1} ;\n"
            if stripped == "END SPECIALNETS":
                out.write(f"    - {NET} + USE GROUND\n")
                keyword = "+ ROUTED"
                for layer, shapes in boxes.items():
                    for box in shapes:
                        for segment in wire(layer, box):
                            out.write(f"      {keyword} {segment}\n")
                            keyword = "NEW"
                out.write("    ;\n")
                written = True
            out.write(line)
    if any(boxes.values()) and not written:
        raise ValueError(f"{source}: no SPECIALNETS section")


def compare(boxes, readback):
    """Fill as read back from the copy against the fill file, layer by layer."""
    read = {name: db.Region() for name in boxes}
    with open(readback) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in read:
                raise ValueError(f"{readback}:{number}: can't read {line.strip()!r}")
            read[fields[0]].insert(db.Box(*(int(value) for value in fields[1:])))
    faults = []
    for layer, shapes in boxes.items():
        wanted = db.Region(shapes)
        difference = wanted ^ read[layer]
        print(f"readback {layer}: {len(shapes)} fill shapes, {wanted.area() * 1e-6:.3f} um2 in the fill file, "
              f"{read[layer].area() * 1e-6:.3f} um2 read back, {difference.area() * 1e-6:.6f} um2 apart")
        if not difference.is_empty():
            faults.append(layer)
    if faults:
        raise ValueError(f"the copy's fill differs from the fill file on {', '.join(faults)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout_def", required=True, help="the level's routed DEF")
    parser.add_argument("--gds", required=True, help="the level's GDS, linked into the copy")
    parser.add_argument("--fill", help="fill GDS of the level; none or an empty one gives an unfilled copy")
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--readback", help="fill boxes read back from the copy; compares them and writes nothing")
    args = parser.parse_args()

    try:
        boxes, source = read_fill(args.fill)
        if args.readback:
            compare(boxes, args.readback)
            return 0
        os.makedirs(args.out, exist_ok=True)
        write_copy(args.layout_def, boxes, os.path.join(args.out, "final.def"))
        link = os.path.join(args.out, "final.gds")
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(args.gds), link)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL fill copy: {error}")
        return 1

    with open(os.path.join(args.out, "fill.txt"), "w") as summary:
        summary.write(f"source\t{source}\n")
        for layer, shapes in boxes.items():
            area = sum(box.area() for box in shapes) * 1e-6
            summary.write(f"{layer}\t{len(shapes)}\t{area:.3f}\n")
    total = sum(len(shapes) for shapes in boxes.values())
    print(f"fill copy {args.out}: {total} fill shapes as wires of the ground net {NET}, {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
