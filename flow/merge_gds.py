# =============================================================================
# merge_gds.py : final DEF and cell layouts merged into one GDS
# =============================================================================

import re
import sys

import pya

# Variables from the command line (-rd): top, def_file, lyt, lefs, cells,
# blackboxes, gds

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells keep only their name here and take their shapes from the cell GDS.
# Vias that the DEF reader made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cells.split():
    layout.read(path)

# Copy the design alone into a clean layout, which leaves the library's
# unused cells behind
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(blackboxes) if blackboxes else None
errors = 0
for cell in merged.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"black box without layout: {cell.name}")
        else:
            print(f"ERROR: no layout for cell {cell.name}")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

merged.write(gds)
print(f"wrote {gds} with {merged.cells()} cells")
sys.exit(1 if errors else 0)
