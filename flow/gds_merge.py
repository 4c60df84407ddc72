"""Streams the routed DEF to GDS and puts the kit's cell and memory layouts in place of their abstracts."""

import os
import sys

import pya

tech_file, layer_map, def_file, out_file, top_name = sys.argv[1:6]
rest = sys.argv[6:]
# KLayout takes relative paths from the DEF's folder.
layer_map = os.path.abspath(layer_map)
lef_files = [os.path.abspath(lef) for lef in rest[: rest.index("--")]]
gds_files = rest[rest.index("--") + 1 :]

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds merge: no cell {top_name} in {def_file}")

# The DEF reader makes an abstract of each LEF macro; it is emptied so that the kit's layout of the
# same name fills it. Vias stay as read.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.upper().startswith("VIA"):
        cell.clear()
        abstracts.add(cell.name)

for gds in gds_files:
    layout.read(gds)

missing = []
for cell in layout.each_cell():
    if cell.name in abstracts and cell.is_empty():
        missing.append(cell.name)
if missing:
    sys.exit(f"gds merge: no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")

# only the design's tree, without the rest of the kit's cells
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)
merged.write(out_file)
print(f"gds merge: {out_file}, {merged.cells()} cells, {len(abstracts)} abstracts filled")
