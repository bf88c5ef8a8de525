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


def main():
    views = Path(sys.argv[1])
    width, height = float(sys.argv[2]), float(sys.argv[3])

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
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        fail(f"{len(empty)} cells of the GDS are empty, {empty[0]} first")
    print(f"READ gds top {TOP}, {box.width():.3f} x {box.height():.3f} um, {top.child_instances()} instances "
          f"of {layout.cells() - 1} cells, none empty")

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
