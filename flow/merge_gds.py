import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="GDS files that hold the standard cells' layouts")
args = parser.parse_args()
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def fail(message):
    sys.exit("merge: " + message)


# MACROS AND CELLS OF THE LEFS
# A block macro (CLASS BLOCK) is streamed as an empty cell. The top places the macro's own layout in it, and the
# sign-off decks treat it as a black box.
macros = set()
lef_cells = set()
for lef in args.lef:
    name = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                lef_cells.add(name)
            elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                macros.add(name)
            elif name and words[:2] == ["END", name]:
                name = None

# DEF WITH THE PLATFORM'S LAYER MAP
# LEF paths in the technology file count from the DEF's folder, so they are given here in full. The reader draws
# each LEF macro's pins and outline into its cell, and those shapes are taken out again below, so that a standard
# cell holds its library layout alone and a block macro stays empty.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

placed = {instance.cell.name for instance in top.each_inst()} & lef_cells
for cell in layout.each_cell():
    if cell.name in lef_cells:
        cell.clear()

# CELL LAYOUTS
for name in args.cells:
    layout.read(name)

# CHECKS
empty = sorted(name for name in placed - macros if layout.cell(name).is_empty())
if empty:
    fail("cells without a layout: " + " ".join(empty))
drawn = sorted(name for name in placed & macros if not layout.cell(name).is_empty())
if drawn:
    fail("macro cells that are not empty: " + " ".join(drawn))

# OUTPUT
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())
layout.write(args.gds_file)
print("GDS %s: top cell %s, %d cells, %d placed, macros streamed empty: %s"
      % (args.gds_file, top.name, len(list(layout.each_cell())), len(placed), " ".join(sorted(placed & macros))))
