import re
import sys

import pya

technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell drawn by the DEF reader from its LEF is replaced by its layout from the library GDS.
library_cells = {}
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        library_cells[cell.name] = (library, cell.cell_index())

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in library_cells:
        library, index = library_cells[cell.name]
        cell.clear()
        cell.copy_tree(library.cell(index))
    elif not re.fullmatch(empty, cell.name) and not cell.name.startswith("VIA"):
        missing.append(cell.name)

# The vias that the DEF reader makes are cells of their own and stay as read.
if missing:
    print("merge_gds: cells without a layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

layout.write(out)
print(f"merge_gds: wrote {out} with top cell {top.name}")
