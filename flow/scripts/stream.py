import re
import sys

import pya

# The platform's .lyt names its LEF relative to the DEF's folder, and a DEF read with a wrong
# path loses its vias with a warning alone, so the full paths are set here.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells from the DEF are outlines alone: their layout comes from the cell libraries.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
empty = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            empty += 1
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: {cell.name} is an orphan")
        errors += 1

result.write(out)
print(f"stream: {result.cells()} cells, {empty} allowed empty, {errors} errors")
sys.exit(1 if errors else 0)
