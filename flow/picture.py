"""Layout picture of a placed level: picture.py BOXES PNG"""
import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]

# Cells take the colour of their unit; macros and partitions are grey
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x7f7f7f, 0xbcbd22, 0x17becf, 0x393b79, 0xad494a, 0x637939, 0x7b4173]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
numbers = {}
with open(boxes) as file:
    for line in file:
        kind, unit, *corners = line.split()
        key = unit if kind == "cell" else kind
        if key not in numbers:
            numbers[key] = len(numbers) + 1
        index = layout.layer(numbers[key], 0)
        top.shapes(index).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()

styles = {}
for key, number in numbers.items():
    if key == "die":
        styles[number] = (0x000000, 1)
    elif key == "macro":
        styles[number] = (0x909090, 0)
    else:
        styles[number] = (palette[number % len(palette)], 0)

layer = view.begin_layers()
while not layer.at_end():
    node = layer.current().dup()
    color, dither = styles[int(node.source.split("/")[0])]
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.set_layer_properties(layer, node)
    layer.next()

view.zoom_fit()
box = top.bbox()
width = 480
view.save_image(picture, width, round(width * box.height() / box.width()))
