"""Small picture of a placed level: picture.py DEF PNG LEF..."""
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cells by their M1 pins, macros by their M4 pins and rails, and the supply
# straps on M6 and M9 as outlines, each as (colour, stipple)
styles = {"OUTLINE": (0x000000, 1), "M1": (0x8080b0, 2), "M4": (0xc03030, 0),
          "M6": (0x3060c0, 1), "M9": (0x404040, 1)}
layout = view.active_cellview().layout()
view.clear_layers()
names = {layout.get_info(index).name: index for index in layout.layer_indexes()}
for name, (color, stipple) in styles.items():
    if name not in names:
        continue
    node = lay.LayerPropertiesNode()
    node.source_layer_index = names[name]
    node.source_cellview = 0
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = stipple
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = layout.top_cell().bbox()
width = 480
view.save_image(picture, width, round(width * box.height() / box.width()))
