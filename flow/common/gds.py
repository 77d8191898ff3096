import os
import re
import sys

import pya

# SETTINGS
# Given as -rd NAME=VALUE: tech (the platform's .lyt), lefs (space-separated, the
# technology LEF first), def_file, top, cell_gds (space-separated), allow_empty
# (a regular expression), out.
lef_files = [os.path.abspath(name) for name in lefs.split()]
cell_files = [os.path.abspath(name) for name in cell_gds.split()]
empty_allowed = re.compile(allow_empty) if allow_empty else None

# DEF
# The .lyt names its LEFs relative to the DEF's folder, so the list is replaced by
# absolute paths; without the technology LEF the DEF's vias would be lost.
technology = pya.Technology()
technology.load(os.path.abspath(tech))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"GDS: no cell {top} in {def_file}")
    sys.exit(1)

# CELL LAYOUTS
# The abstracts from LEF are emptied, keeping the DEF's own vias, and the kit's
# layouts are read into the same cells by name.
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
for name in cell_files:
    layout.read(name)

# TOP ONLY
# The kit's files hold many cells the design does not use; only the tree under the
# top cell is written.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

errors = 0
for cell in result.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty():
        if empty_allowed and empty_allowed.fullmatch(cell.name):
            print(f"GDS: {cell.name} has no layout and stays a black box")
        else:
            print(f"GDS: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"GDS: {cell.name} is not placed under {top}")
        errors += 1
if errors:
    print(f"GDS: {errors} cells without a layout or a parent")
    sys.exit(1)

result.write(out)
print(f"GDS: wrote {out} with {result.cells()} cells")
