"""Picture of a routed level by unit: routed_picture.py BOXES PNG, with BOXES from flow/boxes.tcl"""
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("boxes")
parser.add_argument("picture")
parser.add_argument("--title", default="", help="first line of the legend, such as the level and run")
parser.add_argument("--width", type=int, help="pixels, 800 for a wide die and 640 for a tall one")
parser.add_argument("--no-clock", action="store_true", help="leave out the clock nets above the leaves")
parser.add_argument("--table", help="also write the legend as a Markdown table to this file")
arguments = parser.parse_args()

die = None
cells, macros, wires = {}, {}, []
with open(arguments.boxes) as file:
    for line in file:
        kind, key, *corners = line.split()
        box = db.Box(*map(int, corners))
        if kind == "die":
            die = box
        elif kind == "cell":
            cells.setdefault(key, []).append(box)
        elif kind == "macro":
            macros.setdefault(key, []).append(box)
        elif kind == "wire" and not arguments.no_clock:
            wires.append(box)

# Colours
palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2",
           "#bcbd22", "#17becf", "#1a237e", "#ffd700", "#00796b", "#7cb342", "#f48fb1"]
greys = [("#dcdcdc", "#505050"), ("#a0a0a0", "#303030"), ("#787878", "#202020"), ("#c0c0c0", "#404040")]
labels = {"top": "own logic", "repair": "repair buffers", "clock": "clock tree", "wire": "clock nets"}

units = sorted(key for key in cells if key not in labels)
if "top" in cells:
    units.append("top")
styles = {}
for index, unit in enumerate(units):
    styles[unit] = (palette[index % len(palette)], palette[index % len(palette)], 1)
styles["repair"] = ("#d8d3a8", "#d8d3a8", 1)
styles["clock"] = ("#000000", "#000000", 1)
masters = sorted(macros, key=lambda master: -macros[master][0].area())
for index, master in enumerate(masters):
    styles[master] = (*greys[index % len(greys)], 2)
styles["wire"] = ("#202020", "#202020", 1)
styles["die"] = (None, "#606060", 1)

# Repair buffers go under the units, clock cells and nets over them
order = ["repair"] + units + ["clock"] + masters + ["wire", "die"]
legend = [key for key in units + ["repair", "clock", "wire"] + masters
          if key in cells or key in macros or (key == "wire" and wires)]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {key: layout.layer(number + 1, 0) for number, key in enumerate(order + ["text"])}
for key, boxes in {**cells, **macros, "wire": wires, "die": [die]}.items():
    for box in boxes:
        top.shapes(layers[key]).insert(box)

# Legend below a wide die or beside a tall one, sizes in pixels
margin, swatch, row, letter = 10, 14, 22, 7
entry = swatch + 8 + letter * max(len(labels.get(key, key)) for key in legend) + 20
wide = die.width() >= die.height()
if wide:
    width = arguments.width or 800
    scale = die.width() / (width - 2 * margin)
    columns = max(1, (width - 2 * margin) // entry)
    rows = -(-len(legend) // columns)
    legend_x, legend_y = margin, round(die.height() / scale) + 2 * margin
    height = legend_y + (rows + bool(arguments.title)) * row + margin
else:
    width = arguments.width or 640
    rows = len(legend)
    scale = die.width() / (width - 3 * margin - entry)
    legend_x, legend_y = width - margin - entry, margin
    height = round(die.height() / scale) + 2 * margin


def place(x, y):
    """Layout point of a pixel position counted from the top left corner"""
    return round(die.left + (x - margin) * scale), round(die.top - (y - margin) * scale)


def write(text, x, y):
    label = db.Text(text, db.Trans(db.Point(*place(x, y))))
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(label)


if arguments.title:
    write(arguments.title, legend_x, legend_y + swatch / 2)
    legend_y += row
for number, key in enumerate(legend):
    x = legend_x + number // rows * entry
    y = legend_y + number % rows * row
    left, upper = place(x, y + (swatch / 2 if key == "wire" else 0))
    right, lower = place(x + swatch, y + (swatch / 2 if key == "wire" else swatch))
    top.shapes(layers[key]).insert(db.Box(left, lower, right, upper))
    write(labels.get(key, key), x + swatch + 8, y + swatch / 2)

if arguments.table:
    with open(arguments.table, "w") as file:
        file.write("| colour | unit or master | instances |\n|---|---|---|\n")
        for key in legend:
            count = len(cells.get(key, macros.get(key, [])))
            file.write(f"| `{styles[key][0]}` | {labels.get(key, key)} | {count or ''} |\n")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for key in order:
    fill, frame, frame_width = styles[key]
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[key]).layer}/0"
    node.fill_color = int((fill or frame)[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.width = frame_width
    node.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), node)

# A white frame hides the dot that the viewer puts at each text origin
node = lay.LayerPropertiesNode()
node.source = f"{layout.get_info(layers['text']).layer}/0"
node.fill_color = node.frame_color = 0xffffff
view.insert_layer(view.end_layers(), node)

left, upper = place(0, 0)
right, lower = place(width, height)
window = db.DBox(left, lower, right, upper) * layout.dbu
view.save_image_with_options(arguments.picture, width, height, 0, 1, 0, window, False)
