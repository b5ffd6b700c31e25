"""Picture of the routed layout from the final GDS, for the README.

Usage: route_picture.py FINAL_GDS OUT_PNG
"""
import sys

import klayout.lay as lay

WIDTH_PX = 2400

# GDS layer numbers of the upper routing layers and their colours. M2 and M3 are left out,
# since at this density they cover the whole core.
LAYERS = {
    "M4": (40, 0xff4040),
    "M5": (50, 0xffa020),
    "M6": (60, 0xa040ff),
    "M7": (70, 0x20d0d0),
}

gds, out = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
view.max_hier()
view.clear_layers()
for name, (number, colour) in LAYERS.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
box = layout.top_cell().dbbox()
height = int(WIDTH_PX * box.height() / box.width())
view.save_image(out, WIDTH_PX, height)
