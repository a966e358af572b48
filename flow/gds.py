import os
import sys

import pya

design = os.environ["GDS_DESIGN"]
tech = pya.Technology()
tech.load(os.environ["GDS_TECH"])
options = tech.load_layout_options
options.lefdef_config.map_file = os.environ["GDS_LAYER_MAP"]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = os.environ["GDS_LEFS"].split()

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(design)

# the abstracts read with the DEF give way to the cells' own layout
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        placed.add(cell.name)
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in os.environ["GDS_FILES"].split():
    layout.read(path, merge)

# copied under a fresh top, so that cells which the design does not use stay out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
# only the cells that the design places must have layout: some SRAM leaf cells are empty in the kit
errors = 0
for cell in result.each_cell():
    if cell.name in placed and cell.is_empty():
        print(f"cell {cell.name} has no layout")
        errors += 1
result.write(os.environ["GDS_OUT"])
print(f"wrote {os.environ['GDS_OUT']}, {errors} empty cells")
sys.exit(1 if errors else 0)
