import csv
import gzip
import hashlib
import json
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from ir_map import BIN_UM, LIMIT_MV, SUPPLY, color, write_png

SCALE = 3
NETS = ("VDD", "VSS")

# 3 x 5 glyphs for the labels, one string of rows each
GLYPHS = {
    "0": "111 101 101 101 111", "1": "010 110 010 010 111", "2": "111 001 111 100 111",
    "3": "111 001 111 001 111", "4": "101 101 111 001 001", "5": "111 100 111 001 111",
    "6": "111 100 111 101 111", "7": "111 001 010 010 010", "8": "111 101 111 101 111",
    "9": "111 101 111 001 111", ".": "000 000 000 000 010", " ": "000 000 000 000 000",
    "m": "000 000 110 111 101", "V": "101 101 101 101 010", "D": "110 101 101 101 110",
    "S": "111 100 111 001 111",
}


def text(pixels, left, top, string, size=2):
    for index, character in enumerate(string):
        for row, bits in enumerate(GLYPHS[character].split()):
            for column, bit in enumerate(bits):
                if bit == "0":
                    continue
                for dy in range(size):
                    for dx in range(size):
                        pixels[top + row * size + dy][left + (index * 4 + column) * size + dx] = (0, 0, 0)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    signoff, layout, bumps, views = (Path(argument) for argument in sys.argv[1:5])

    # SOURCE RUN
    # The drop data is taken only from a whole sign-off run whose inputs hold this very layout.
    report = signoff / "report.json"
    if not report.exists():
        sys.exit(f"ir: FAIL, {report} is missing; the drop data comes from a whole sign-off run")
    run = json.loads(report.read_text())
    if sha256(layout) not in run.get("inputs", {}).values():
        sys.exit(f"ir: FAIL, the sign-off run in {signoff} was not made on {layout}")
    if run.get("not_run"):
        sys.exit(f"ir: FAIL, the sign-off run in {signoff} left out {', '.join(run['not_run'])}")
    print(f"ir: sign-off run {signoff} ({run['verdict']}) was made on {layout}")

    # COPY
    for net in NETS:
        source = signoff / "ir" / f"{net}.voltage.csv"
        if not source.exists():
            sys.exit(f"ir: FAIL, {source} is missing")
        with open(source, "rb") as stream, gzip.GzipFile(views / f"pattie_ndc.{net}.voltage.csv.gz", "wb", mtime=0) as copy:
            shutil.copyfileobj(stream, copy)

    # MAP FROM THE COPIES
    grids = {}
    extent = [0.0, 0.0]
    for net in NETS:
        grid = {}
        worst = (0.0, "")
        count = 0
        with gzip.open(views / f"pattie_ndc.{net}.voltage.csv.gz", "rt") as stream:
            for row in csv.DictReader(stream):
                volts = float(row["Voltage"])
                drop = (SUPPLY - volts if net == "VDD" else volts) * 1000
                x, y = float(row["X location"]), float(row["Y location"])
                cell = (int(x / BIN_UM), int(y / BIN_UM))
                grid[cell] = max(grid.get(cell, 0.0), drop)
                extent = [max(extent[0], x), max(extent[1], y)]
                worst = max(worst, (drop, row["Instance"]))
                count += 1
        if not count:
            sys.exit(f"ir: FAIL, the copy of {net} holds no node")
        grids[net] = grid
        print(f"ir: {net} {count} nodes, worst drop {worst[0]:.2f} mV at {worst[1]}")

    # The two rails side by side, VDD on the left, each bin coloured by its worst drop from 0 to the limit, pads
    # outlined in white, and the colour scale on the right.
    columns = int(extent[0] / BIN_UM) + 2
    rows = int(extent[1] / BIN_UM) + 2
    gap = 4
    label_height = 16
    bar_left = (2 * columns + 2 * gap) * SCALE
    width = bar_left + 60
    height = rows * SCALE + label_height
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    pads = list(csv.DictReader(open(bumps)))
    for index, net in enumerate(NETS):
        left = index * (columns + gap)
        text(pixels, left * SCALE, 2, net)
        for (column, row), drop in grids[net].items():
            rgb = color(drop / LIMIT_MV)
            for dy in range(SCALE):
                for dx in range(SCALE):
                    pixels[height - 1 - (row * SCALE + dy)][(left + column) * SCALE + dx] = rgb
        for pad in (pad for pad in pads if pad["net"] == net):
            x0, x1 = (int((float(pad["x"]) + offset) / BIN_UM * SCALE) for offset in (-8.0, 8.0))
            y0, y1 = (int((float(pad["y"]) + offset) / BIN_UM * SCALE) for offset in (-8.0, 8.0))
            for x in range(x0, x1 + 1):
                for y in (y0, y1):
                    pixels[height - 1 - y][left * SCALE + x] = (255, 255, 255)
            for y in range(y0, y1 + 1):
                for x in (x0, x1):
                    pixels[height - 1 - y][left * SCALE + x] = (255, 255, 255)
    bar_bottom = height - 6
    bar_top = label_height + 4
    for y in range(bar_top, bar_bottom + 1):
        rgb = color((bar_bottom - y) / (bar_bottom - bar_top))
        for x in range(bar_left, bar_left + 10):
            pixels[y][x] = rgb
    for millivolts in (0, 5, 10, LIMIT_MV):
        y = round(bar_bottom - millivolts / LIMIT_MV * (bar_bottom - bar_top))
        text(pixels, bar_left + 14, max(0, y - 5), f"{millivolts:g}" if millivolts != LIMIT_MV else f"{millivolts:.1f}")
    text(pixels, bar_left, 2, "mV")
    write_png(views / "pattie_ndc.ir_map.png", pixels, width, height)
    print(f"ir: {views / 'pattie_ndc.ir_map.png'}, scale 0 to {LIMIT_MV:.1f} mV, {len(pads)} pads")


if __name__ == "__main__":
    main()
