import argparse
import csv
import math
import re
import sys
from pathlib import Path

from ir_map import REGIONS, SUPPLY, color, draw_text, drops, write_png

NETS = ("VDD", "VSS")
MACRO_REGION = "macro pins"
REGION_NAMES = [name for name, _ in REGIONS] + [MACRO_REGION]
MACRO_PATTERN = re.compile(r"\.u_macro(_\d+)?$")
PAD_SIZE = 16.0

def region_of(instance):
    if MACRO_PATTERN.search(instance):
        return MACRO_REGION
    return next(name for name, prefix in REGIONS if instance.startswith(prefix))


def read_points(folder):
    points = {}
    for net in NETS:
        path = folder / f"{net}.voltage.csv"
        if not path.exists():
            sys.exit(f"hot_spots: FAIL, {path} is missing")
        points[net] = list(drops(path, net))
        if not points[net]:
            sys.exit(f"hot_spots: FAIL, {path} holds no pin")
    return points


def worst_by_region(points):
    worst = {}
    for net, rows in points.items():
        for instance, x, y, drop in rows:
            key = (net, region_of(instance))
            if key not in worst or drop > worst[key][0]:
                worst[key] = (drop, x, y, instance)
    return worst


def tiles(rows, size):
    # Each tile keeps its worst drop and the units of the named cells in it. Generated cells (_123_) carry no unit,
    # so a tile takes the region that most of its named cells belong to, or the macro's where a macro pin is worst.
    grid = {}
    for instance, x, y, drop in rows:
        # A node on a tile edge (a rail on a row boundary) belongs to the tile above or to the right; floor
        # division alone put y = 54.0 into the tile below, since 54.0 / 10.8 falls just short of 5.
        key = (math.floor(x / size + 1e-6), math.floor(y / size + 1e-6))
        tile = grid.setdefault(key, {"drop": 0.0, "worst": "", "units": {}})
        if drop > tile["drop"]:
            tile["drop"] = drop
            tile["worst"] = instance
        if instance.startswith("u_"):
            region = region_of(instance)
            if region != MACRO_REGION:
                tile["units"][region] = tile["units"].get(region, 0) + 1
    for tile in grid.values():
        if region_of(tile["worst"]) == MACRO_REGION:
            tile["region"] = MACRO_REGION
        elif tile["units"]:
            tile["region"] = max(tile["units"], key=tile["units"].get)
        else:
            tile["region"] = "rest"
    return grid


# MAP
def draw_map(path, net, grid, size, limit_mv, pads, threshold_mv, extent):
    zoom = 4
    columns = int(extent[0] / size) + 1
    rows = int(extent[1] / size) + 1
    um = zoom * 1.0
    map_width = round(columns * size * um)
    map_height = round(rows * size * um)
    legend = 160
    width = map_width + legend
    height = max(map_height, 300)
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def put(x_um, y_um, rgb):
        x = round(x_um * um)
        y = map_height - 1 - round(y_um * um)
        if 0 <= x < map_width and 0 <= y < map_height:
            pixels[y][x] = rgb

    for (column, row), tile in grid.items():
        rgb = color(tile["drop"] / limit_mv)
        for y in range(round(row * size * um), round((row + 1) * size * um)):
            for x in range(round(column * size * um), round((column + 1) * size * um)):
                if x < map_width and y < map_height:
                    pixels[map_height - 1 - y][x] = rgb
        if tile["drop"] > threshold_mv:
            x0, y0 = column * size, row * size
            for step in range(round(size * um)):
                for edge_x, edge_y in ((x0 + step / um, y0), (x0 + step / um, y0 + size - 1 / um),
                                       (x0, y0 + step / um), (x0 + size - 1 / um, y0 + step / um)):
                    put(edge_x, edge_y, (0, 0, 0))

    # Pads of the net in white, of the other net in grey
    for pad in pads:
        rgb = (255, 255, 255) if pad["net"] == net else (128, 128, 128)
        x, y = float(pad["x"]), float(pad["y"])
        for step in range(round(PAD_SIZE * um)):
            offset = step / um - PAD_SIZE / 2
            for edge_x, edge_y in ((x + offset, y - PAD_SIZE / 2), (x + offset, y + PAD_SIZE / 2),
                                   (x - PAD_SIZE / 2, y + offset), (x + PAD_SIZE / 2, y + offset)):
                put(edge_x, edge_y, rgb)

    # Colour scale from 0 to the bar, with a length bar of 50 um below it
    left = map_width + 20
    bar_top, bar_height = 30, 200
    draw_text(pixels, net, left, 8, 3, (0, 0, 0))
    for offset in range(bar_height):
        rgb = color(1.0 - offset / bar_height)
        for x in range(left, left + 24):
            pixels[bar_top + offset][x] = rgb
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        y = bar_top + round((1.0 - fraction) * (bar_height - 1))
        for x in range(left + 24, left + 30):
            pixels[y][x] = (0, 0, 0)
        draw_text(pixels, f"{fraction * limit_mv:.1f}", left + 34, max(0, y - 5), 2, (0, 0, 0))

    # Threshold across the bar, as the outline of the tiles over it
    y = bar_top + round((1.0 - min(1.0, threshold_mv / limit_mv)) * (bar_height - 1))
    for x in range(left - 4, left + 28):
        pixels[y][x] = (0, 0, 0)
    draw_text(pixels, f"{threshold_mv:.1f}", left + 80, max(0, y - 5), 2, (0, 0, 0))
    draw_text(pixels, "mV", left + 34, bar_top + bar_height + 6, 2, (0, 0, 0))
    length_top = bar_top + bar_height + 30
    for x in range(left, left + round(50 * um)):
        for y in range(length_top, length_top + 3):
            if x < width:
                pixels[y][x] = (0, 0, 0)
    draw_text(pixels, "50 um", left, length_top + 6, 2, (0, 0, 0))
    write_png(path, pixels, width, height)


# COMMANDS
def analyze(arguments):
    folder = Path(arguments.drops)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    points = read_points(folder)
    limit_mv = arguments.limit_mv
    threshold_mv = arguments.threshold_mv
    size = arguments.tile

    worst = worst_by_region(points)
    with open(out / "regions.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "region", "drop_mV", "x", "y", "instance"])
        for net in NETS:
            for region in REGION_NAMES:
                if (net, region) in worst:
                    drop, x, y, instance = worst[net, region]
                    writer.writerow([net, region, f"{drop:.2f}", f"{x:.3f}", f"{y:.3f}", instance])

    extent = [max(x for rows in points.values() for _, x, _, _ in rows),
              max(y for rows in points.values() for _, _, y, _ in rows)]
    pads = list(csv.DictReader(open(arguments.bumps)))
    hot = []
    with open(out / "tiles.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "x0", "y0", "x1", "y1", "drop_mV", "region"])
        for net in NETS:
            grid = tiles(points[net], size)
            for (column, row), tile in sorted(grid.items(), key=lambda item: (item[0][1], item[0][0])):
                line = [net, f"{column * size:.3f}", f"{row * size:.3f}", f"{(column + 1) * size:.3f}",
                        f"{(row + 1) * size:.3f}", f"{tile['drop']:.2f}", tile["region"]]
                writer.writerow(line)
                if tile["drop"] > threshold_mv:
                    hot.append(line)
            draw_map(out / f"{net}.map.png", net, grid, size, limit_mv, pads, threshold_mv, extent)

    hot.sort(key=lambda line: -float(line[5]))
    with open(out / "hot_spots.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "x0", "y0", "x1", "y1", "drop_mV", "region"])
        writer.writerows(hot)

    print(f"{'region':<12} {'VDD mV':>8} {'VSS mV':>8}")
    for region in REGION_NAMES:
        values = [worst.get((net, region), (0.0,))[0] for net in NETS]
        print(f"{region:<12} {values[0]:8.2f} {values[1]:8.2f}")
    for net in NETS:
        count = sum(1 for line in hot if line[0] == net)
        print(f"HOTSPOTS {net}: {count} tiles of {size} um over {threshold_mv:.1f} mV")
    print(f"hot_spots: {out}/hot_spots.csv, {out}/regions.csv, {out}/tiles.csv, maps {out}/VDD.map.png and VSS.map.png")


def compare(arguments):
    # Worst drop by region and net of a placed run against its final layout, and the growth between them.
    placed = worst_by_region(read_points(Path(arguments.placed)))
    final = worst_by_region(read_points(Path(arguments.final)))
    print(f"{'net':<4} {'region':<12} {'placed mV':>10} {'final mV':>10} {'growth mV':>10}")
    growth = []
    for net in NETS:
        for region in REGION_NAMES:
            if (net, region) not in placed or (net, region) not in final:
                continue
            before, after = placed[net, region][0], final[net, region][0]
            growth.append(after - before)
            print(f"{net:<4} {region:<12} {before:10.2f} {after:10.2f} {after - before:10.2f}")
    print(f"GROWTH largest {max(growth):.2f} mV")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("analyze")
    command.add_argument("drops")
    command.add_argument("bumps")
    command.add_argument("out")
    command.add_argument("--tile", type=float, default=10.8)
    command.add_argument("--limit-mv", type=float, default=round(0.024 * SUPPLY * 1000, 1))
    command.add_argument("--threshold-mv", type=float, required=True)
    command.set_defaults(run=analyze)
    command = commands.add_parser("compare")
    command.add_argument("placed")
    command.add_argument("final")
    command.set_defaults(run=compare)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
