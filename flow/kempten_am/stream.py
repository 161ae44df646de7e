import os
import sys

import pya

TOP = "kempten_am"

# READ THE DEF
# LEF paths are made absolute, since the reader takes relative ones from the
# DEF's folder and would then drop the vias with only a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(layer_map)
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.produce_fills = False

layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)
top = layout.cell(TOP)

# CELL VIEWS FROM GDS
# Every cell other than the top and the vias is cleared, and its layout taken
# from the kit's, the SRAMs' and the bank's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(TOP).copy_tree(top)

# CHECKS
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
if errors:
    sys.exit(1)

final.write(out)
print(f"wrote {out}: {final.cells()} cells")
