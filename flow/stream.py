"""GDS of a level from its DEF: stream.py LYT DEF GDS TOP LEF... -- GDS..."""
import re
import sys

import klayout.db as db

technology_file, definition, output, top_name = sys.argv[1:5]
separator = sys.argv.index("--")
lefs, libraries = sys.argv[5:separator], sys.argv[separator + 1:]

# The SRAMs and register files have no layout in the kit. They stay empty cells, and
# sign-off treats a macro without GDS as a black box.
allow_empty = re.compile(r"fake.*")

# The platform's technology gives the DEF reader its layer map. The LEF paths are given in full,
# since the technology file's own paths count from the DEF's folder.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(definition, options)
top = layout.cell(top_name)

# Cells from the DEF carry only their LEF abstracts; the GDS libraries fill them in
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for library in libraries:
    layout.read(library)

# Only the design's own tree goes out
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
result.write(output)
print(f"{output}: {result.cells()} cells")
