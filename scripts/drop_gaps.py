import argparse
import csv
import re
import sys
from pathlib import Path

from hot_spots import NETS, REGION_NAMES, region_of
from ir_map import SUPPLY

COLUMNS = {"Instance", "X location", "Y location", "Voltage"}


def fail(message):
    sys.exit(f"drop_gaps: FAIL, {message}")


def worst_by_region(folder, net):
    path = folder / f"{net}.voltage.csv"
    if not path.is_file():
        fail(f"{path} is missing")
    worst = {}
    with open(path) as stream:
        reader = csv.DictReader(stream)
        if not reader.fieldnames or not COLUMNS <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {', '.join(sorted(COLUMNS))}")
        for row in reader:
            try:
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (TypeError, ValueError):
                fail(f"{path} line {reader.line_num} is not a node with a voltage")
            instance = row["Instance"].replace("\\", "")
            drop = (SUPPLY - volts if net == "VDD" else volts) * 1000
            region = region_of(instance)
            if region not in worst or drop > worst[region][0]:
                worst[region] = (drop, x, y, instance)
    if not worst:
        fail(f"{path} holds no node")
    return worst


def reported_worst(folder, net):
    # The report prints three digits, so the worst node of its voltage file must round to that figure.
    path = folder / f"{net}.log"
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    name = re.search(r"^Net\s*:\s*(\S+)", text, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\d\.\d+)e([-+]\d+)", text, re.M)
    if not name or name.group(1) != net or not worst:
        fail(f"{path} gives no worst drop of {net}")
    mantissa, exponent = worst.groups()
    digits = len(mantissa) - 2
    value_mv = float(f"{mantissa}e{exponent}") * 1000
    tolerance_mv = 0.5 * 10 ** (int(exponent) - digits) * 1000 + 1e-9
    return value_mv, tolerance_mv


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="drop analysis of the placed database")
    parser.add_argument("final", help="the same analysis of the final database")
    parser.add_argument("signoff", help="sign-off's ir folder of the same final layout")
    parser.add_argument("--bar-mv", type=float, default=15.1)
    parser.add_argument("--margin-mv", type=float, default=1.0)
    parser.add_argument("--csv", help="write the table here too")
    arguments = parser.parse_args()
    folders = {name: Path(getattr(arguments, name)) for name in ("placed", "final", "signoff")}

    worst = {}
    for net in NETS:
        for name, folder in folders.items():
            worst[name, net] = worst_by_region(folder, net)
        reported_mv, tolerance_mv = reported_worst(folders["signoff"], net)
        read_mv = max(drop for drop, _, _, _ in worst["signoff", net].values())
        if abs(read_mv - reported_mv) > tolerance_mv:
            fail(f"sign-off's {net} report gives {reported_mv:.2f} mV, its voltage file {read_mv:.2f} mV")

    # GROWTH AND GAP
    rows = []
    for net in NETS:
        for region in REGION_NAMES:
            present = [region in worst[name, net] for name in folders]
            if not any(present):
                continue
            if not all(present):
                fail(f"{net} {region} is missing from some of the three analyses")
            placed, final, signoff = (worst[name, net][region] for name in folders)
            rows.append((net, region, placed, final, signoff, final[0] - placed[0], signoff[0] - final[0]))

    print(f"{'net':<4} {'region':<11} {'placed':>7} {'final':>7} {'signoff':>7} {'growth':>7} {'gap':>7}  (mV)")
    for net, region, placed, final, signoff, growth, gap in rows:
        print(f"{net:<4} {region:<11} {placed[0]:7.2f} {final[0]:7.2f} {signoff[0]:7.2f} {growth:7.2f} {gap:7.2f}")
    largest_growth = max(rows, key=lambda row: row[5])
    largest_gap = max(rows, key=lambda row: row[6])
    drop, x, y, instance = largest_growth[3]
    print(f"GROWTH largest {largest_growth[5]:.2f} mV, {largest_growth[0]} {largest_growth[1]},"
          f" final worst node {instance} at ({x:.2f}, {y:.2f})")
    drop, x, y, instance = largest_gap[4]
    print(f"GAP largest {largest_gap[6]:.2f} mV, {largest_gap[0]} {largest_gap[1]},"
          f" sign-off worst node {instance} at ({x:.2f}, {y:.2f})")
    threshold = arguments.bar_mv - arguments.margin_mv - max(0.0, largest_growth[5]) - max(0.0, largest_gap[6])
    print(f"THRESHOLD {threshold:.2f} mV = {arguments.bar_mv} - {arguments.margin_mv} - {max(0.0, largest_growth[5]):.2f}"
          f" - {max(0.0, largest_gap[6]):.2f}")

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["net", "region", "placed_mV", "final_mV", "signoff_mV", "growth_mV", "gap_mV",
                             "signoff_instance", "signoff_x", "signoff_y"])
            for net, region, placed, final, signoff, growth, gap in rows:
                writer.writerow([net, region, f"{placed[0]:.2f}", f"{final[0]:.2f}", f"{signoff[0]:.2f}",
                                 f"{growth:.2f}", f"{gap:.2f}", signoff[3], f"{signoff[1]:.3f}", f"{signoff[2]:.3f}"])


if __name__ == "__main__":
    main()
