import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
lines = source.read_text().splitlines()
if not lines or lines[0] != "[power]" or not all(line.startswith("sources.") for line in lines[1:]):
    sys.exit(f"power_sources: FAIL, {source} is not the floorplan's list of feed points")
header = [
    "# Feed points of the drop analysis: the M9 strap pieces under each bump pad of the floorplan.",
    f"# Written by scripts/power_sources.py from {source}; run make power-sources after a floorplan change.",
]
target.write_text("\n".join(header + lines) + "\n")
points = sum(line.count("M9") for line in lines)
print(f"power_sources: {target}, {points} feed points")
