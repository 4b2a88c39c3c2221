# Partition GDS: the routed DEF merged with the kit's cell and bank layouts
import os
import sys
import pya


# KLayout ends with status 0 on SystemExit, so a fault is written out and the
# process left at once
def fail(message):
    sys.stderr.write("gds: " + message + "\n")
    sys.stderr.flush()
    os._exit(1)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
def_path = os.path.abspath(os.environ["PART_DEF"])
gds_path = os.environ["PART_GDS"]
bank = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The technology's LEF paths count from the DEF's folder, so they are given
# relative to it. A LEF that is not found costs the vias, with a warning only.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
def_dir = os.path.dirname(def_path)
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", bank + ".lef")]
for lef in lefs:
    if not os.path.exists(lef):
        fail("missing LEF " + lef)
lefdef.lef_files = [os.path.relpath(lef, def_dir) for lef in lefs]
lefdef.map_file = os.path.join(platform, "sg13g2.map")

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Cell layouts replace the LEF abstracts of the same name
masters = [os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
           os.path.join(kit, "sg13g2_sram", "gds", bank + ".gds")]
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in masters:
    layout.read(gds, merge)

# Every cell placed in the partition must have drawn shapes, or the merge
# missed it. Some of the bank's own leaf cells are empty by design.
empty = []
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.name.startswith("VIA") or cell.name.startswith("via"):
        continue
    if cell.is_empty() and not list(cell.each_child_cell()):
        empty.append(cell.name)
if empty:
    fail("cells without layout: " + " ".join(sorted(empty)[:20]))

# Library cells that the partition does not use end up as extra top cells
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    fail("more than one top cell after the merge: " + " ".join(tops))
layout.write(gds_path)
print("gds: %s written, top cell %s, %d cells" % (gds_path, top.name, layout.cells()))
sys.stdout.flush()
