"""Picture of a routing-congestion table: heatmap.py CSV PNG"""
import csv
import sys

import klayout.db as db
import klayout.lay as lay

table, picture = sys.argv[1:3]

# Usage in percent, in five bands: 50 to 60, 60 to 70, 70 to 80, 80 to 100, and 100 and over.
# Bins under 50% stay white.
bands = [(50.0, 0xfff3b0), (60.0, 0xffd166), (70.0, 0xf4a259), (80.0, 0xe76f51), (100.0, 0x9b2226)]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
outline = layout.layer(100, 0)
layers = [layout.layer(number + 1, 0) for number in range(len(bands))]
right = 0
upper = 0
with open(table) as file:
    rows = csv.reader(file)
    next(rows)
    for row in rows:
        x0, y0, x1, y1 = (round(float(field) * 1000) for field in row[:4])
        value = float(row[4])
        right = max(right, x1)
        upper = max(upper, y1)
        band = None
        for index, (low, colour) in enumerate(bands):
            if value >= low:
                band = index
        if band is not None:
            top.shapes(layers[band]).insert(db.Box(x0, y0, x1, y1))
top.shapes(outline).insert(db.Box(0, 0, right, upper))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current().dup()
    number = int(node.source.split("/")[0])
    colour = 0x000000 if number == 100 else bands[number - 1][1]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if number == 100 else 0
    view.set_layer_properties(layer, node)
    layer.next()

view.zoom_fit()
width = 600
view.save_image(picture, width, round(width * upper / right))
