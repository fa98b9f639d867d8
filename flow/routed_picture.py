"""Picture of a routed level from its GDS: routed_picture.py GDS PNG"""
import sys

import klayout.db as db
import klayout.lay as lay

stream, picture = sys.argv[1:3]

# Routing layers M3 to M7 by their GDS numbers; cells and M1, M2 stay hidden
colours = {30: 0x2a9d8f, 40: 0xe9c46a, 50: 0xf4a261, 60: 0xe76f51, 70: 0x264653}

layout = db.Layout()
layout.read(stream)
top = layout.top_cell()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, colour in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = top.bbox()
width = 600
view.save_image(picture, width, round(width * box.height() / box.width()))
