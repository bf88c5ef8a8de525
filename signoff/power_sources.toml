# Feed points of the drop analysis: the M9 strap pieces under each bump pad of the floorplan.
# Written by scripts/power_sources.py from build/flow/floorplan/power_sources.toml; run make power-sources after a floorplan change.
[power]
sources.VDD = [["M9", 24.160, 18.500], ["M9", 16.160, 18.500], ["M9", 24.160, 118.500], ["M9", 16.160, 118.500], ["M9", 72.160, 68.500], ["M9", 64.160, 68.500], ["M9", 72.160, 168.500], ["M9", 64.160, 168.500], ["M9", 120.160, 18.500], ["M9", 112.160, 18.500], ["M9", 120.160, 118.500], ["M9", 112.160, 118.500], ["M9", 168.160, 68.500], ["M9", 224.160, 18.500], ["M9", 216.160, 18.500], ["M9", 272.160, 68.500], ["M9", 264.160, 68.500]]
sources.VSS = [["M9", 20.160, 68.500], ["M9", 12.160, 68.500], ["M9", 20.160, 168.500], ["M9", 12.160, 168.500], ["M9", 68.160, 18.500], ["M9", 68.160, 118.500], ["M9", 124.160, 68.500], ["M9", 116.160, 68.500], ["M9", 124.160, 168.500], ["M9", 116.160, 168.500], ["M9", 172.160, 18.500], ["M9", 164.160, 18.500], ["M9", 220.160, 68.500], ["M9", 212.160, 68.500], ["M9", 268.160, 18.500]]
