# GDS of the final layout, cells from the platform's GDS as instances
import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# The technology's LEF paths count from the DEF's folder, so they are given in full here.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Abstracts from the LEF make way for the cells' own layout
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

# The register files come without a layout, so they stay empty cells.
empty_allowed = re.compile(allow_empty)
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not empty_allowed.fullmatch(cell.name):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

final.write(out)
print(f"wrote {out} with {final.cells()} cells")
