import os
import sys

import pya

lef_files = [os.path.abspath(path) for path in lefs.split()]
cell_files = [os.path.abspath(path) for path in cell_gds.split()]
empty_prefixes = empty.split()

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# DEF WITH ITS VIAS
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in {def_file}")


def is_via(cell):
    return cell.name.startswith("VIA_")


# CELL LAYOUTS
# Every cell but the top and the vias is emptied, so the kit's layout
# replaces the LEF abstract instead of landing on top of it.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not is_via(cell):
        cell.clear()

for path in cell_files:
    layout.read(path)

# Macros without a layout stay empty black boxes. Any other empty cell is
# an error.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or is_via(cell) or not cell.is_empty():
        continue
    if not any(cell.name.startswith(prefix) for prefix in empty_prefixes):
        missing.append(cell.name)
if missing:
    sys.exit("cells without layout: " + " ".join(sorted(missing)[:20]))

# Cells of the kit's files that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# No time stamps, so the same DEF always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds, save_options)
print(f"GDS {gds}: {layout.cells()} cells, {len(cell_files)} cell libraries")
