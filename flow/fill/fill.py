# Metal and Activ fill of one level, added flat into its top cell
# klayout -b -r fill.py -rd level=partition|top -rd stream=IN.gds -rd def=LEVEL.def
#   -rd out=FINAL.gds -rd fill_out=FILL.gds [-rd carry=RELEASED_FILL.gds] [-rd threads=N]
import math
import os
import sys
import time
import tomllib

import pya


# KLayout ends with status 0 on SystemExit, so a fault is written out and the
# process left at once
def fail(message):
    sys.stderr.write("fill: " + message + "\n")
    sys.stderr.flush()
    os._exit(1)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail("missing -rd " + name)
    return value


started = time.time()
level = argument("level")
stream_path = argument("stream")
def_path = argument("def")
out_path = argument("out")
fill_path = argument("fill_out")
carry_path = globals().get("carry")
threads = int(argument("threads", "4"))
top_names = {"partition": "ec_partition", "top": "gangkhar_ec"}
if level not in top_names:
    fail("level is partition or top, not " + level)
top_name = top_names[level]
partition_name = "ec_partition"

settings_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.toml")
with open(settings_path, "rb") as handle:
    settings = tomllib.load(handle)
keepout = settings["keepout"]
band = settings["band"]
patterns = dict(settings["pattern"])
patterns.update(settings.get("pattern_" + level, {}))
slabs = settings.get("slab", {})

# Kit rules, from the SG13G2 layout rules. The two fill-to-fill spaces are the
# kit's rule table values (0.6 and 1.0 um), wider than its decks check (0.42 um).
rules = {
    "MFil.b": 0.6,     # Metal(n):filler space
    "MFil.c": 0.42,    # Metal(n):filler space to Metal(n)
    "TM1Fil.b": 3.0,   # TopMetal1:filler space
    "TM1Fil.c": 3.0,   # TopMetal1:filler space to TopMetal1
    "AFil.b": 1.0,     # Activ:filler space
    "AFil.c": 1.1,     # Activ:filler space to Cont, GatPoly
    "AFil.c1": 0.42,   # Activ:filler space to Activ
    "AFil.d": 1.0,     # Activ:filler space to NWell
    "AFil.e": 1.0,     # Activ:filler space to TRANS
    "AFil.i": 1.5,     # Activ:filler space to PWell:block
}
metal_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
feol_layers = {"Activ": 1, "GatPoly": 5}
fill_datatype = 22
layer_numbers = {"Activ": 1, "GatPoly": 5, "Cont": 6, "NWell": 31, "TRANS": 26, "PWell": 46}
for name, number in metal_layers.items():
    layer_numbers[name] = number


def rule_space(name):
    if name == "TopMetal1":
        return rules["TM1Fil.c"], rules["TM1Fil.b"]
    return rules["MFil.c"], rules["MFil.b"]


def band_of(name):
    return band["topmetal1"] if name == "TopMetal1" else band["metal"]


# Input layout
layout = pya.Layout()
layout.read(stream_path)
dbu = layout.dbu
top = layout.cell(top_name)
if top is None or [cell.name for cell in layout.top_cells()] != [top_name]:
    fail("%s must hold the one top cell %s" % (stream_path, top_name))
for name, number in list(metal_layers.items()) + list(feol_layers.items()):
    index = layout.find_layer(number, fill_datatype)
    if index is not None and not top.shapes(index).is_empty():
        fail("%s already holds %s fill in %s" % (stream_path, name, top_name))


def um(value):
    return int(round(value / dbu))


# Every vertex of the kit's layouts is on a 5 nm grid
grid_step = 0.005


def on_grid(value):
    return um(math.ceil(value / grid_step - 1e-9) * grid_step)


outline = top.bbox()
boundary = layout.find_layer(189, 4)
if boundary is not None and not top.shapes(boundary).is_empty():
    outline = pya.Region(top.shapes(boundary)).bbox()

# Partition outlines at the top, from the partition's instances
partitions = pya.Region()
partition_cell = layout.cell(partition_name)
if level == "top":
    if partition_cell is None:
        fail("no %s cell in %s" % (partition_name, stream_path))
    partition_box = partition_cell.bbox()
    if boundary is not None and not partition_cell.shapes(boundary).is_empty():
        partition_box = pya.Region(partition_cell.shapes(boundary)).bbox()
    for instance in top.each_inst():
        if instance.cell_index == partition_cell.cell_index():
            partitions.insert(pya.Box(partition_box).transformed(instance.cplx_trans))
    if partitions.count() != 4:
        fail("%d partition instances found, 4 expected" % partitions.count())


# Routed DEF: supply wires, clock wires, pins and cell outlines
def read_def():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"), os.path.join(kit, "RM_IHPSG13_1P_64x64_c2_bm_bist.lef")]
    for lef in lefs:
        if not os.path.exists(lef):
            fail("missing LEF " + lef)
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.net_property_name = "net"
    config.produce_routing = True
    config.routing_suffix = ""
    config.routing_datatype = 0
    config.produce_special_routing = True
    config.special_routing_suffix = ""
    config.special_routing_datatype = 1
    config.produce_via_geometry = True
    config.via_geometry_suffix = ""
    config.via_geometry_datatype = 2
    config.produce_pins = True
    config.pins_suffix = ""
    config.pins_datatype = 3
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (999/0)"
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_labels = False
    config.produce_lef_pins = False
    config.produce_fills = False
    config.macro_resolution_mode = 1
    routed = pya.Layout()
    routed.read(def_path, options)
    return routed


routed = read_def()
routed_top = routed.top_cell()
if routed_top.name != top_name:
    fail("%s holds %s, not %s" % (def_path, routed_top.name, top_name))
if abs(routed.dbu - dbu) > 1e-12:
    fail("the DEF's and the GDS's database units differ")

# Clock nets and supply nets by name, from the DEF's net sections
clock_nets = set()
supply_nets = set()
with open(def_path) as handle:
    section = None
    net = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] in ("NETS", "SPECIALNETS") and len(words) > 1:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
            section = None
            continue
        if section is None:
            continue
        if words[0] == "-":
            net = words[1]
            if section == "SPECIALNETS":
                supply_nets.add(net)
        if net is not None and section == "NETS" and "USE" in words:
            if words[words.index("USE") + 1] == "CLOCK":
                clock_nets.add(net)
if not clock_nets:
    fail("no clock net in " + def_path)


def net_name(name):
    return name.replace("\\", "")


clock_names = {net_name(name) for name in clock_nets}
supply_names = {net_name(name) for name in supply_nets}


def routed_shapes(name, datatype, nets=None, skip=None):
    region = pya.Region()
    for index in routed.layer_indexes():
        info = routed.get_info(index)
        if info.name != name or info.datatype != datatype:
            continue
        names = {}
        for shape in routed_top.shapes(index).each():
            if nets is not None or skip is not None:
                if shape.prop_id not in names:
                    value = routed.properties(shape.prop_id) if shape.prop_id else []
                    names[shape.prop_id] = net_name(str(dict(value).get("net", ""))) if value else ""
                label = names[shape.prop_id]
                if nets is not None and label not in nets:
                    continue
                if skip is not None and label in skip:
                    continue
            region.insert(shape.polygon)
    return region


# Cell and macro outlines of the level, from their LEF sizes
outline_index = routed.find_layer(999, 0)
cell_outlines = pya.Region()
if outline_index is not None:
    iterator = routed_top.begin_shapes_rec(outline_index)
    iterator.min_depth = 1
    cell_outlines = pya.Region(iterator)

die = pya.Region(outline)


# Fill candidates: one box in every pitch cell, the grid starting at the origin
def candidates(pattern, box):
    width, height, pitch_x, pitch_y = (um(value) for value in pattern[:4])
    offset_x, offset_y = (um(value) for value in (pattern[4:] or [0.0, 0.0]))
    region = pya.Region()
    first_x = (box.left // pitch_x - 1) * pitch_x
    first_y = (box.bottom // pitch_y - 1) * pitch_y
    inset_x = (pitch_x - width) // 2 + offset_x
    inset_y = (pitch_y - height) // 2 + offset_y
    boxes = []
    y = first_y
    while y < box.top:
        x = first_x
        while x < box.right:
            boxes.append(pya.Box(x + inset_x, y + inset_y, x + inset_x + width, y + inset_y + height))
            x += pitch_x
        y += pitch_y
    for item in boxes:
        region.insert(item)
    return region


# Tiles span whole pitches of every pass, so their edges fall in the gaps
# between candidates and the tile margins cost no fill
def tile_size(pattern_list):
    size = []
    for axis in (2, 3):
        common = 1
        for pattern in pattern_list:
            pitch = um(pattern[axis])
            common = common * pitch // math.gcd(common, pitch)
        size.append(common * max(1, int(math.ceil(um(250.0) / common))))
    return size


def check_pattern(name, pattern_list, space):
    for pattern in pattern_list:
        width, height, pitch_x, pitch_y = pattern[:4]
        if pitch_x - width < space - 1e-9 or pitch_y - height < space - 1e-9:
            fail("%s pattern %s keeps less than %.2f um between shapes" % (name, pattern, space))


# The processor keeps references to its input regions, not copies
kept = []


def gds_input(processor, name, number, datatypes):
    # The partitions' own shapes stay out of the top's fill inputs, which the
    # band around their outlines keeps clear anyway
    names = []
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        if partition_cell is not None and level == "top":
            iterator.unselect_cells([partition_cell.cell_index()])
        names.append("%s_%d" % (name, datatype))
        processor.input(names[-1], iterator)
    if not names:
        names.append("%s_none" % name)
        kept.append(pya.Region())
        processor.input(names[-1], kept[-1])
    return "(" + " + ".join(names) + ")"


class Sum(pya.TileOutputReceiver):
    def __init__(self):
        self.value = 0.0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.value += obj


def density(regions):
    # Share of the level's outline that each group of layers covers, merged
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(250.0, 250.0)
    processor.frame = pya.DBox(outline.to_dtype(dbu))
    sums = {}
    for key, (number, datatypes, extra) in regions.items():
        names = []
        for datatype in datatypes:
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            names.append("in_%s_%d" % (key, datatype))
            processor.input(names[-1], top.begin_shapes_rec(index))
        if extra is not None:
            names.append("extra_%s" % key)
            processor.input(names[-1], extra)
        sums[key] = Sum()
        processor.output("sum_%s" % key, sums[key])
        if names:
            processor.queue("_output(sum_%s, (%s).area(_tile.bbox))" % (key, " + ".join(names)))
    processor.execute("density")
    area = outline.area() * dbu * dbu
    return {key: receiver.value * dbu * dbu / area for key, receiver in sums.items()}


fill = {}
summary = {}

# Fill area of the level: its outline less the band, and at the top the
# partitions' outlines with their bands
partition_pins = pya.Region()
if level == "top":
    for instance in top.each_inst():
        if instance.cell_index != partition_cell.cell_index():
            continue
        for number in metal_layers.values():
            index = layout.find_layer(number, 2)
            if index is not None:
                for shape in partition_cell.shapes(index).each():
                    partition_pins.insert(shape.polygon.transformed(instance.cplx_trans))

# Macros, by the layers that they draw
macros = []
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name.startswith("RM_IHPSG13_"):
        macros.append((cell, pya.Box(cell.bbox()).transformed(instance.cplx_trans)))


def macro_blocks(number):
    region = pya.Region()
    for cell, box in macros:
        drawn = False
        for datatype in (0, 2):
            index = layout.find_layer(number, datatype)
            if index is not None and not cell.begin_shapes_rec(index).at_end():
                drawn = True
        if drawn:
            region.insert(box)
    return region.sized(um(keepout["macro"]))


# Metal fill
for name, number in metal_layers.items():
    fill_to_metal, fill_to_fill = rule_space(name)
    signal_space = max(keepout["signal"][name], fill_to_metal)
    clock_space = max(keepout["clock"], signal_space)
    supply_space = max(keepout["supply"], fill_to_metal)
    pin_space = max(keepout["pin"], signal_space)
    pattern_list = patterns[name]
    check_pattern(name, pattern_list, fill_to_fill)

    level_band = um(band_of(name))
    area = die.sized(-level_band)
    if level == "top":
        area -= partitions.sized(level_band)
        area -= partition_pins.sized(um(pin_space))
    pins = routed_shapes(name, 3, skip=supply_names)
    area -= pins.sized(um(pin_space))
    area -= macro_blocks(number)

    supply = routed_shapes(name, 1)
    clock = routed_shapes(name, 0, nets=clock_names)

    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    tile_x, tile_y = tile_size(pattern_list)
    processor.tile_size(tile_x * dbu, tile_y * dbu)
    processor.tile_origin(0.0, 0.0)
    border = max(clock_space, pin_space, signal_space) + 1.0
    processor.tile_border(border, border)
    processor.frame = pya.DBox(outline.to_dtype(dbu))
    drawn = gds_input(processor, "drawn", number, (0, 2))
    processor.input("supply", supply)
    processor.input("clock", clock)
    processor.input("area", area)
    grids = [candidates(pattern, outline) for pattern in pattern_list]
    for count, grid in enumerate(grids):
        processor.input("pass%d" % count, grid)
    processor.var("signal", um(signal_space))
    processor.var("clock_space", um(clock_space))
    processor.var("supply_space", um(supply_space))
    processor.var("fill_space", um(fill_to_fill))
    processor.var("half_space", on_grid(fill_to_fill / 2))
    result = pya.Region()
    processor.output("result", result)
    script = ["var drawn = " + drawn,
              "var keep = (drawn - supply).sized(signal) + supply.sized(supply_space) + clock.sized(clock_space)",
              "var allowed = (area & _tile.sized(-half_space)) - keep"]
    if name in slabs:
        # Slabs: the free area itself, cut by the first pattern's grid, with
        # every part narrower or smaller than the slab's limits taken out
        min_width, min_area = slabs[name]
        processor.var("half_width", um(min_width) // 2)
        processor.var("min_area", um(min_area) * um(1.0))
        processor.var("min_width", um(min_width))
        script += ["var open = allowed.sized(-half_width).sized(half_width)",
                   "var pieces = (open & pass0).sized(-half_width).sized(half_width).with_area(min_area, nil, false)",
                   "var faults = pieces.width_check(min_width).polygons + pieces.space_check(fill_space).polygons",
                   "var placed = pieces.not_interacting(faults)"]
    else:
        script.append("var placed = pass0.inside(allowed)")
        for count in range(1, len(pattern_list)):
            script.append("placed = placed + pass%d.inside(allowed - placed.sized(fill_space))" % count)
    script.append("_output(result, placed, false)")
    processor.queue("; ".join(script))
    start = time.time()
    processor.execute("fill " + name)
    fill[name] = result
    summary[name] = time.time() - start

# Activ fill at the top, or the released Activ and GatPoly fill carried over.
# GatPoly needs no fill (21.4% and 23.1% against GFil.g's 15%), and every
# space that could hold GatPoly fill can hold Activ fill, which the strip needs.
if level == "top":
    if carry_path is not None:
        released = pya.Layout()
        released.read(carry_path)
        released_top = released.cell(top_name)
        if released_top is None:
            fail("%s holds no cell %s" % (carry_path, top_name))
        if abs(released.dbu - dbu) > 1e-12:
            fail("%s has other database units" % carry_path)
        for name, number in feol_layers.items():
            index = released.find_layer(number, fill_datatype)
            if index is not None and not released_top.shapes(index).is_empty():
                fill[name] = pya.Region(released_top.shapes(index))
                summary[name] = 0.0
        if "Activ" not in fill:
            fail("%s holds no Activ fill" % carry_path)
    else:
        # The partitions' shapes are left out of the inputs, so their outlines
        # keep the widest of the Activ spacing rules
        area = die.sized(-um(band["metal"])) - cell_outlines.sized(um(keepout["cell"]))
        area -= partitions.sized(um(max(rules["AFil.d"], rules["AFil.i"], rules["AFil.c"])))
        processor = pya.TilingProcessor()
        processor.threads = threads
        processor.dbu = dbu
        tile_x, tile_y = tile_size(patterns["Activ"])
        processor.tile_size(tile_x * dbu, tile_y * dbu)
        processor.tile_origin(0.0, 0.0)
        processor.tile_border(5.0, 5.0)
        processor.frame = pya.DBox(outline.to_dtype(dbu))
        script = []
        for name in ("Activ", "GatPoly", "Cont", "NWell", "TRANS"):
            script.append("var %s = %s" % (name.lower(), gds_input(processor, name.lower(), layer_numbers[name], (0,))))
        script.append("var pwell_block = " + gds_input(processor, "pwell_block", layer_numbers["PWell"], (21,)))
        processor.input("area", area)
        check_pattern("Activ", patterns["Activ"], rules["AFil.b"])
        grids = [candidates(pattern, outline) for pattern in patterns["Activ"]]
        for count, grid in enumerate(grids):
            processor.input("activ%d" % count, grid)
        for key in ("AFil.b", "AFil.c", "AFil.c1", "AFil.d", "AFil.e", "AFil.i"):
            processor.var(key.replace(".", "_"), um(rules[key]))
        processor.var("AFil_b_half", on_grid(rules["AFil.b"] / 2))
        activ_fill = pya.Region()
        processor.output("activ_fill", activ_fill)
        script += ["var activ_keep = activ.sized(AFil_c1) + (cont + gatpoly).sized(AFil_c) + nwell.sized(AFil_d)"
                   " + trans.sized(AFil_e) + pwell_block.sized(AFil_i)",
                   "var activ_allowed = (area & _tile.sized(-AFil_b_half)) - activ_keep"]
        if "Activ" in slabs:
            min_width, min_area = slabs["Activ"]
            processor.var("half_width", um(min_width) // 2)
            processor.var("min_area", um(min_area) * um(1.0))
            processor.var("min_width", um(min_width))
            script += ["var open = activ_allowed.sized(-half_width).sized(half_width)",
                       "var pieces = (open & activ0).sized(-half_width).sized(half_width).with_area(min_area, nil, false)",
                       "var faults = pieces.width_check(min_width).polygons + pieces.space_check(AFil_b).polygons",
                       "var placed = pieces.not_interacting(faults)"]
        else:
            script.append("var placed = activ0.inside(activ_allowed)")
            for count in range(1, len(patterns["Activ"])):
                script.append("placed = placed + activ%d.inside(activ_allowed - placed.sized(AFil_b))" % count)
        script.append("_output(activ_fill, placed, false)")
        processor.queue("; ".join(script))
        start = time.time()
        processor.execute("fill Activ")
        fill["Activ"] = activ_fill
        summary["Activ"] = time.time() - start

# Density before and after
all_layers = dict(feol_layers)
all_layers.update(metal_layers)
groups = {}
for name, number in all_layers.items():
    datatypes = (0, 20, fill_datatype) if name == "Activ" else (0, fill_datatype)
    groups["before_" + name] = (number, datatypes, None)
    groups["after_" + name] = (number, datatypes, fill.get(name, pya.Region()))
start = time.time()
densities = density(groups)
density_time = time.time() - start


# Sorted shapes, so that the same input gives the same GDS
def sorted_shapes(region):
    shapes = []
    for polygon in region.each():
        box = polygon.bbox()
        shapes.append(((box.bottom, box.left, box.top, box.right, str(polygon)), box if polygon.is_box() else polygon))
    shapes.sort(key=lambda item: item[0])
    return [shape for key, shape in shapes]


fill_layout = pya.Layout()
fill_layout.dbu = dbu
fill_top = fill_layout.create_cell(top_name)
write_options = pya.SaveLayoutOptions()
write_options.gds2_write_timestamps = False
for name, number in all_layers.items():
    if name not in fill:
        continue
    off_grid = fill[name].grid_check(um(grid_step), um(grid_step))
    if not off_grid.is_empty():
        fail("%d %s fill vertices off the %.3f um grid" % (off_grid.count(), name, grid_step))
    boxes = sorted_shapes(fill[name])
    fill_index = fill_layout.layer(number, fill_datatype)
    final_index = layout.layer(number, fill_datatype)
    fill_shapes = fill_top.shapes(fill_index)
    final_shapes = top.shapes(final_index)
    for box in boxes:
        fill_shapes.insert(box)
        final_shapes.insert(box)
    area = sum(box.area() for box in boxes) * dbu * dbu
    print("fill: %-9s %8d shapes %10.1f um2  density %5.1f%% -> %5.1f%%  (%.0f s)" % (
        name, len(boxes), area, 100 * densities["before_" + name], 100 * densities["after_" + name], summary[name]))
for name, number in all_layers.items():
    if name not in fill:
        print("fill: %-9s %8s shapes %10s      density %5.1f%%    (not filled at this level)" % (
            name, "-", "-", 100 * densities["before_" + name]))

fill_layout.write(fill_path, write_options)
layout.write(out_path, write_options)
print("fill: %s and %s written, level %s, %d threads, density %.0f s, total %.0f s" % (
    out_path, fill_path, level, threads, density_time, time.time() - started))
sys.stdout.flush()
