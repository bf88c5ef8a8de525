import argparse
import csv
import gzip
import sys
from pathlib import Path

import klayout.db as db

SUPPLY = 0.63
TOP = "pattie_ndc"


def fail(message):
    print(f"READ FAIL {message}")
    sys.exit(1)


def shapes_of(layout, cell):
    shapes = set()
    for index in layout.layer_indexes():
        layer = layout.get_info(index).to_s()
        for shape in cell.shapes(index).each():
            shapes.add((layer, str(shape)))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("width", type=float)
    parser.add_argument("height", type=float)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    arguments = parser.parse_args()
    views = Path(arguments.views)
    width, height = arguments.width, arguments.height
    cell_files, macros = arguments.cells, arguments.macros

    # LAYOUT
    layout = db.Layout()
    layout.read(str(views / f"{TOP}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"the GDS has the top cells {tops}, not {TOP} alone")
    top = layout.top_cell()
    box = top.dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
        fail(f"the GDS spans {box}, the outline 0 0 {width} {height}")

    # CELLS
    # The standard cells must hold their library layout exactly, and the block macros must be empty cells, into
    # which the top places the macros' own layouts.
    library = db.Layout()
    for name in cell_files:
        library.read(name)
    missing = [name for name in macros if layout.cell(name) is None]
    if missing:
        fail(f"the GDS places no {' '.join(missing)}")
    drawn = [name for name in macros if not layout.cell(name).is_empty()]
    if drawn:
        fail(f"macro cells that are not empty: {' '.join(drawn)}")
    changed = []
    empty = []
    standard = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name in macros:
            continue
        reference = library.cell(cell.name)
        if reference is None:
            if cell.is_empty():
                empty.append(cell.name)
            continue
        standard += 1
        if shapes_of(layout, cell) != shapes_of(library, reference):
            changed.append(cell.name)
    if empty:
        fail(f"{len(empty)} cells of the GDS are empty and are not macros, {empty[0]} first")
    if changed:
        fail(f"{len(changed)} cells differ from their library layout, {changed[0]} first")
    print(f"READ gds top {TOP}, {box.width():.3f} x {box.height():.3f} um, {top.child_instances()} instances "
          f"of {layout.cells() - 1} cells, {standard} standard cells equal to their library layout, "
          f"macros empty: {' '.join(macros)}")

    # DROP DATA
    for net in ("VDD", "VSS"):
        worst = 0.0
        count = 0
        with gzip.open(views / f"{TOP}.{net}.voltage.csv.gz", "rt") as stream:
            for row in csv.DictReader(stream):
                volts = float(row["Voltage"])
                worst = max(worst, (SUPPLY - volts if net == "VDD" else volts) * 1000)
                count += 1
        if not count:
            fail(f"the {net} drop data holds no node")
        print(f"READ drop {net} {count} nodes, worst {worst:.2f} mV ({worst / SUPPLY / 10:.2f}%)")


if __name__ == "__main__":
    main()
