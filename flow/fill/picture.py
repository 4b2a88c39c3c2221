# A window of the filled strip at a partition outline, on one metal layer
import os
import sys
import pya

gds = os.environ["FILL_GDS"]
out = os.environ["FILL_PICTURE"]
center_x = float(os.environ.get("CENTER_X", "3199.68"))
center_y = float(os.environ.get("CENTER_Y", "420.0"))
width = float(os.environ.get("WINDOW", "60.0"))
metal = int(os.environ.get("METAL_LAYER", "10"))

view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

layout = view.cellview(0).layout()
view.clear_layers()

# Drawn metal, fill and the partition outlines
drawn = pya.LayerPropertiesNode()
drawn.source = f"{metal}/0@1"
drawn.fill_color = 0x3060c0
drawn.frame_color = 0x3060c0
drawn.dither_pattern = 0
view.insert_layer(view.end_layers(), drawn)

fill = pya.LayerPropertiesNode()
fill.source = f"{metal}/22@1"
fill.fill_color = 0xe0a040
fill.frame_color = 0xa06000
fill.dither_pattern = 2
view.insert_layer(view.end_layers(), fill)

outline_layer = layout.layer(255, 0)
top = view.cellview(0).cell
for instance in top.each_inst():
    if instance.cell.name == "ec_partition":
        top.shapes(outline_layer).insert(instance.bbox())
outline = pya.LayerPropertiesNode()
outline.source = "255/0@1"
outline.frame_color = 0xd02020
outline.fill_color = 0xd02020
outline.dither_pattern = 1
outline.width = 2
view.insert_layer(view.end_layers(), outline)

half = width / 2.0
view.zoom_box(pya.DBox(center_x - half, center_y - half * 0.6, center_x + half, center_y + half * 0.6))
view.save_image(out, 1200, 720)
print(f"picture: {out}")
