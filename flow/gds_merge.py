"""Stream the routed DEF to GDS with the kit's cell layouts placed as instances."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = arguments.lef
lefdef.read_lef_with_def = False
# Cells are read as empty placeholders, which the kit's layouts fill in below.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# Placeholders by name, before the layouts arrive
placeholders = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}

for gds in arguments.gds:
    layout.read(gds)

# Cells that are still empty
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
empty = []
for cell in layout.each_cell():
    if cell.name not in placeholders or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"no layout, allowed: {cell.name}")
        continue
    empty.append(cell.name)
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty))}")

# Only the design's own tree goes out; the kit's files also hold cells that are never placed.
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())

# Written as GDS whatever the file name, since the build writes to a temporary name first.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(arguments.out, save_options)
print(f"wrote {arguments.out}: top {top.name}, {len(used)} cells")
