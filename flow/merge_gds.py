import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]
# The macros are abstracts with no drawn view, so they stay empty cells.
allow_empty = re.compile(r"^(fakeram|fakeregfile)")

# DEF WITH THE PLATFORM'S LAYER MAP
# LEF paths in the technology file count from the DEF's folder, so they are given here in full.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
for name in ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]:
    layout.read(os.path.join(platform, "gds", name))

# EMPTY CELLS
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if cell.parent_cells() == 0:
        continue
    if not allow_empty.match(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit("cells without a layout: " + " ".join(sorted(empty)))

# OUTPUT
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())
layout.write(gds_file)
print("GDS %s: top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
