import os
import sys

import pya

# INPUTS
# Given by klayout -rd: def, out, tech (the platform's .lyt), lefs and gds (space-separated lists),
# and allow_empty, the cells that may stay without a layout.
def_path = globals()["def"]
allowed = globals().get("allow_empty", "").split()
out_path = globals()["out"]
lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = [path for path in gds.split() if os.path.exists(path)]
missing = [path for path in gds.split() if not os.path.exists(path)]

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False

# The DEF leaves every cell as an empty placeholder, which the layout files then fill by name. Cells
# of those files that the design does not use are pruned.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
for path in gds_files:
    layout.read(path)
unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for index in unused:
    layout.prune_cell(index, -1)

empty = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and (cell.is_empty() or cell.is_ghost_cell()):
        empty.append(cell.name)

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(out_path, save_options)
print("gds: %s from %s, %d cells from %d layout files" %
      (out_path, def_path, layout.cells(), len(gds_files)))
for path in missing:
    print("gds: no layout file %s, its cells stay empty" % path)
for name in sorted(set(empty) & set(allowed)):
    print("gds: cell %s has no layout" % name)
unexpected = sorted(set(empty) - set(allowed))
if unexpected:
    print("gds: %d empty cells: %s" % (len(unexpected), " ".join(unexpected[:20])))
    sys.exit(1)
