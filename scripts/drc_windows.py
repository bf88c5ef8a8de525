import argparse
import csv
import json
import math
import re
import statistics
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 5.0
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
INPUT = re.compile(r"-rd input=(\S+\.gds)")


def fail(message):
    sys.exit(f"drc_windows: FAIL, {message}")


def drawn_count(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        notes = json.loads(path.read_text())["checks"]["drc"]["notes"]
    except (ValueError, KeyError, TypeError):
        fail(f"{path} has no notes of the drc check")
    counts = [NOTE.search(note) for note in notes]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        fail(f"{path} does not say how many windows the deck ran on")
    return int(counts[0].group(1)), int(counts[0].group(2))


def window_layouts(folder):
    commands = sorted((folder / "drc").glob("window*.log.cmd"))
    if not commands:
        fail(f"{folder / 'drc'} holds no window command")
    layouts = []
    for command in commands:
        match = INPUT.search(command.read_text())
        if not match:
            fail(f"{command} names no window layout")
        layout = Path(match.group(1))
        if not layout.is_file():
            layout = command.parent / layout.name
        if not layout.is_file():
            fail(f"{match.group(1)}, named in {command}, is missing")
        layouts.append(layout)
    return layouts


def read_window(path):
    # Two draws that pick the same window write the same clipped layout, so the shape count and extent of every
    # layer name the window. The clip keeps whole each shape that touches the window, and long straps reach far
    # past it, so the grid place is taken from the median centre of the small shapes.
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = top.dbbox()
    fingerprint = []
    xs = []
    ys = []
    for layer in layout.layer_indexes():
        shapes = top.shapes(layer)
        if shapes.is_empty():
            continue
        box = top.dbbox_per_layer(layer)
        fingerprint.append((str(layout.get_info(layer)), shapes.size(), round(box.left, 4), round(box.bottom, 4),
                            round(box.right, 4), round(box.top, 4)))
        for shape in shapes.each():
            small = shape.dbbox()
            if small.width() < SMALL_UM and small.height() < SMALL_UM:
                xs.append(small.center().x)
                ys.append(small.center().y)
    if not xs:
        fail(f"{path} holds no shape to place it by")
    return die, tuple(sorted(fingerprint)), statistics.median(xs), statistics.median(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", help="sign-off output folders, each with report.json and drc/")
    parser.add_argument("--csv", help="write each draw's windows here")
    arguments = parser.parse_args()

    windows = {}
    places = {}
    rows_out = []
    total = None
    for draw in map(Path, arguments.draws):
        drawn, total_here = drawn_count(draw)
        if total is not None and total_here != total:
            fail(f"{draw} counts {total_here} windows on the die, an earlier draw {total}")
        total = total_here
        layouts = window_layouts(draw)
        if len(layouts) != drawn:
            fail(f"{draw} ran the deck on {len(layouts)} windows, its report says {drawn}")

        found = set()
        for layout in layouts:
            die, fingerprint, x, y = read_window(layout)
            columns = math.ceil(round(die.width(), 3) / WINDOW_UM)
            rows = math.ceil(round(die.height(), 3) / WINDOW_UM)
            if columns * rows != total:
                fail(f"{layout}: a die of {die.width()} x {die.height()} um gives {columns * rows} windows, not {total}")
            if fingerprint in found:
                fail(f"{layout} repeats a window of its own draw")
            found.add(fingerprint)
            column = int((x - die.left) / (die.width() / columns))
            row = int((y - die.bottom) / (die.height() / rows))
            places.setdefault((column, row), set()).add(fingerprint)
            rows_out.append([draw.as_posix(), layout.name, column, row, f"{x:.3f}", f"{y:.3f}",
                             sum(layer[1] for layer in fingerprint)])
        windows[draw] = found
        print(f"DRAW {draw}: {len(found)} distinct windows of {total}")

    union = set().union(*windows.values())
    shared = [place for place, prints in places.items() if len(prints) > 1]
    print(f"WINDOWS {len(union)} of {total} covered by {len(windows)} draws together, on {len(places)} grid places")
    for place in sorted(shared):
        print(f"NOTE grid place {place} holds {len(places[place])} different windows by their median centre")
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["draw", "layout", "column", "row", "median_x", "median_y", "shapes"])
            writer.writerows(rows_out)


if __name__ == "__main__":
    main()
