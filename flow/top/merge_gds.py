# GDS of the routed strip: the DEF streamed through the platform's layer map, with
# every cell taken from the kit's, the RAMs' and the partition's GDS
# klayout -zz -r merge_gds.py -rd def_file=D -rd lefs="L ..." -rd gds="G ..." \
#   -rd block_gds="B ..." -rd map_file=M -rd out=O
import os
import pya

lef_files = [os.path.abspath(path) for path in lefs.split()]

# Cell layouts
# A hardened block brings its own copies of the kit's cells. They are renamed
# under the block's name, so the block and the top share no cell, and the
# block's subtree can be taken out whole where sign-off reads it as a black box.
cell_layouts = []
for path in gds.split():
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
for path in block_gds.split():
    layout = pya.Layout()
    layout.read(path)
    top_name = layout.top_cell().name
    for cell in layout.each_cell():
        if cell.name != top_name:
            cell.name = top_name + "_" + cell.name
    cell_layouts.append(layout)

# The DEF, with FOREIGN cells taken from those layouts
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = map_file
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts
config.produce_fills = True
top = pya.Layout()
top.read(def_file, options)

# Every instance must have found its cell layout. An empty cell means a missing GDS,
# which the decks would see only as opens.
top_cell = top.top_cell()
empty = set()
for instance in top_cell.each_inst():
    cell = instance.cell
    if cell.is_empty() and cell.child_cells() == 0:
        empty.add(cell.name)
allowed_empty = ("RM_IHPSG13_1P_BITKIT_16x2_",)
missing = sorted(name for name in empty if not name.startswith(allowed_empty))
if missing:
    raise RuntimeError("no layout for %d cells, such as %s" % (len(missing), ", ".join(missing[:5])))

top.write(out)
print("wrote %s: top cell %s, %d cells" % (out, top_cell.name, top.cells()))
