import csv
import struct
import sys
import zlib
from pathlib import Path

SUPPLY = 0.63
LIMIT_MV = 0.024 * SUPPLY * 1000
REGIONS = [("bank block", "u_latent_cache."), ("array", "u_mac_array."), ("rest", "")]
BIN_UM = 2.0
SCALE = 3

# FONT
# A 3 x 5 pixel font for the labels and the figures on the scale bars.
GLYPHS = {
    "0": ("111", "101", "101", "101", "111"),
    "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"),
    "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"),
    "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"),
    "7": ("111", "001", "010", "010", "010"),
    "8": ("111", "101", "111", "101", "111"),
    "9": ("111", "101", "111", "001", "111"),
    ".": ("000", "000", "000", "000", "010"),
    "m": ("000", "000", "110", "111", "101"),
    "V": ("101", "101", "101", "101", "010"),
    "D": ("110", "101", "101", "101", "110"),
    "S": ("111", "100", "111", "001", "111"),
    "u": ("000", "000", "101", "101", "111"),
    "a": ("000", "110", "011", "101", "111"),
    "i": ("010", "000", "010", "010", "010"),
    "l": ("010", "010", "010", "010", "011"),
    "t": ("010", "111", "010", "010", "011"),
    " ": ("000", "000", "000", "000", "000"),
}


def drops(path, net):
    with open(path) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = SUPPLY - volts if net == "VDD" else volts
            yield row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]), drop * 1000


def color(fraction):
    # blue through green and yellow to red, at the limit and above
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def draw_text(pixels, text, left, top, scale, rgb):
    for index, char in enumerate(text):
        glyph = GLYPHS.get(char, GLYPHS[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit != "1":
                    continue
                for dy in range(scale):
                    for dx in range(scale):
                        y = top + row * scale + dy
                        x = left + (index * 4 + column) * scale + dx
                        if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                            pixels[y][x] = rgb


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    folder, bumps, output = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    nets = [net for net in ("VDD", "VSS") if (folder / f"{net}.voltage.csv").exists()]
    if len(nets) != 2:
        sys.exit(f"ir_map: FAIL, {folder} lacks the voltage files of VDD and VSS")

    # DROP BY REGION
    worst = {}
    grids = {}
    extent = [0.0, 0.0]
    for net in nets:
        grid = {}
        for instance, x, y, drop in drops(folder / f"{net}.voltage.csv", net):
            region = next(name for name, prefix in REGIONS if instance.startswith(prefix))
            worst[net, region] = max(worst.get((net, region), 0.0), drop)
            cell = (int(x / BIN_UM), int(y / BIN_UM))
            grid[cell] = max(grid.get(cell, 0.0), drop)
            extent = [max(extent[0], x), max(extent[1], y)]
        grids[net] = grid
    print(f"{'region':<12} {'VDD mV':>8} {'VSS mV':>8}")
    for region, _ in REGIONS:
        print(f"{region:<12} {worst.get(('VDD', region), 0):8.2f} {worst.get(('VSS', region), 0):8.2f}")
    print(f"limit at the virus power: {LIMIT_MV:.1f} mV on each rail")

    # MAP
    # The two rails side by side, VDD on the left, each bin coloured by its worst drop against the limit, bumps in
    # white. The colour scale and a length bar stand on the right.
    columns = int(extent[0] / BIN_UM) + 2
    rows = int(extent[1] / BIN_UM) + 2
    gap = 4
    title = 30
    legend = 150
    maps_width = (2 * columns + gap) * SCALE
    width = maps_width + legend
    height = max(rows * SCALE, 300) + title
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    pads = list(csv.DictReader(open(bumps)))
    for index, net in enumerate(nets):
        left = index * (columns + gap)
        draw_text(pixels, net, left * SCALE + 4, 6, 3, (0, 0, 0))
        for (column, row), drop in grids[net].items():
            rgb = color(drop / LIMIT_MV)
            for dy in range(SCALE):
                for dx in range(SCALE):
                    pixels[title + rows * SCALE - 1 - (row * SCALE + dy)][(left + column) * SCALE + dx] = rgb
        for pad in pads:
            if pad["net"] != net:
                continue
            x0 = int((float(pad["x"]) - 8.0) / BIN_UM)
            x1 = int((float(pad["x"]) + 8.0) / BIN_UM)
            y0 = int((float(pad["y"]) - 8.0) / BIN_UM)
            y1 = int((float(pad["y"]) + 8.0) / BIN_UM)
            outline = [(column, row) for column in range(x0, x1 + 1) for row in (y0, y1)]
            outline += [(column, row) for row in range(y0, y1 + 1) for column in (x0, x1)]
            for column, row in outline:
                if 0 <= row < rows:
                    pixels[title + rows * SCALE - 1 - row * SCALE][(left + column) * SCALE] = (255, 255, 255)

    # Colour scale from 0 mV to the limit, which is marked across the bar
    left = maps_width + 20
    bar_top, bar_height = title + 10, 200
    for offset in range(bar_height):
        rgb = color(1.0 - offset / bar_height)
        for x in range(left, left + 24):
            pixels[bar_top + offset][x] = rgb
    for fraction in (0.0, 0.25, 0.5, 0.75):
        y = bar_top + round((1.0 - fraction) * (bar_height - 1))
        for x in range(left + 24, left + 30):
            pixels[y][x] = (0, 0, 0)
        draw_text(pixels, f"{fraction * LIMIT_MV:.1f}", left + 34, max(0, y - 5), 2, (0, 0, 0))
    for x in range(left - 4, left + 30):
        pixels[bar_top][x] = (0, 0, 0)
    draw_text(pixels, f"{LIMIT_MV:.1f} limit", left + 34, bar_top - 5, 2, (0, 0, 0))
    draw_text(pixels, "mV", left + 34, bar_top + bar_height + 12, 2, (0, 0, 0))

    # Length bar of 50 um
    length_top = bar_top + bar_height + 30
    for x in range(left, left + round(50 / BIN_UM * SCALE)):
        for y in range(length_top, length_top + 3):
            pixels[y][x] = (0, 0, 0)
    draw_text(pixels, "50 um", left, length_top + 6, 2, (0, 0, 0))
    write_png(output, pixels, width, height)
    print(f"ir_map: {output}, {width} x {height} pixels")
    failed = [key for key, value in worst.items() if value > LIMIT_MV]
    if failed:
        sys.exit(f"ir_map: FAIL, over {LIMIT_MV:.1f} mV in " + ", ".join(f"{net} {region}" for net, region in failed))


if __name__ == "__main__":
    main()
