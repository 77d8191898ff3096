import os
import re
import sys

import pya

# SETTINGS
# Given as -rd NAME=VALUE: tech, lefs (technology LEF first), def_file, top, cell_gds,
# block_gds (space-separated lists), allow_empty (a regular expression), out.
lef_files = [os.path.abspath(name) for name in lefs.split()]
empty_allowed = re.compile(allow_empty) if allow_empty else None

# DEF
# Absolute LEF paths replace the .lyt's, which count from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.abspath(tech))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
# KLayout exits with 0 on sys.exit with a message, so failures print and exit with 1.
def fail(message):
    print(message)
    sys.exit(1)


if top_cell is None:
    fail(f"GDS: no cell {top} in {def_file}")

# ABSTRACTS OUT
# Every cell but the top, the DEF's vias and fill loses its LEF abstract.
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()

# LAYOUTS IN
# A block's file holds the kit's cells too. It is read with each cell of the same name
# overwritten, so that no cell gets its shapes twice.
for name in cell_gds.split():
    layout.read(os.path.abspath(name))
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for name in block_gds.split():
    layout.read(os.path.abspath(name), block_options)

# TOP TREE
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
    fail(f"GDS: {errors} cells without a layout or a parent")

result.write(out)
print(f"GDS: wrote {out} with {result.cells()} cells, {len(list(top_cell.each_inst()))} instances in {top}")
