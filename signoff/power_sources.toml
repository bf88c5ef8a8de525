# Feed points of the drop analysis: the M9 strap pieces under each bump pad of the floorplan.
# Written by scripts/power_sources.py from build/flow/floorplan/power_sources.toml; run make power-sources after a floorplan change.
[power]
sources.VDD = [["M9", 24.160, 19.000], ["M9", 16.160, 19.000], ["M9", 24.160, 119.000], ["M9", 16.160, 119.000], ["M9", 72.160, 69.000], ["M9", 64.160, 69.000], ["M9", 72.160, 169.000], ["M9", 64.160, 169.000], ["M9", 120.160, 19.000], ["M9", 112.160, 19.000], ["M9", 120.160, 119.000], ["M9", 112.160, 119.000], ["M9", 176.160, 69.000], ["M9", 168.160, 69.000], ["M9", 224.160, 19.000], ["M9", 216.160, 19.000], ["M9", 272.160, 69.000], ["M9", 264.160, 69.000]]
sources.VSS = [["M9", 20.160, 69.000], ["M9", 12.160, 69.000], ["M9", 20.160, 169.000], ["M9", 12.160, 169.000], ["M9", 76.160, 19.000], ["M9", 68.160, 19.000], ["M9", 76.160, 119.000], ["M9", 68.160, 119.000], ["M9", 124.160, 69.000], ["M9", 116.160, 69.000], ["M9", 124.160, 169.000], ["M9", 116.160, 169.000], ["M9", 172.160, 19.000], ["M9", 164.160, 19.000], ["M9", 220.160, 69.000], ["M9", 212.160, 69.000], ["M9", 276.160, 19.000], ["M9", 268.160, 19.000]]
