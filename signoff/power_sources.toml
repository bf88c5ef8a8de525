# Feed points of the drop analysis: the M9 strap pieces under each bump pad of the floorplan.
# Written by scripts/power_sources.py from build/flow/floorplan/power_sources.toml; run make power-sources after a floorplan change.
[power]
sources.VDD = [["M9", 16.160, 16.500], ["M9", 16.160, 116.500], ["M9", 72.160, 66.500], ["M9", 64.160, 66.500], ["M9", 72.160, 166.500], ["M9", 64.160, 166.500], ["M9", 120.160, 16.500], ["M9", 112.160, 16.500], ["M9", 120.160, 116.500], ["M9", 112.160, 116.500], ["M9", 168.160, 66.500], ["M9", 160.160, 66.500], ["M9", 216.160, 16.500], ["M9", 272.160, 66.500], ["M9", 264.160, 66.500]]
sources.VSS = [["M9", 20.160, 66.500], ["M9", 12.160, 66.500], ["M9", 20.160, 166.500], ["M9", 12.160, 166.500], ["M9", 68.160, 16.500], ["M9", 60.160, 16.500], ["M9", 68.160, 116.500], ["M9", 60.160, 116.500], ["M9", 116.160, 66.500], ["M9", 116.160, 166.500], ["M9", 172.160, 16.500], ["M9", 164.160, 16.500], ["M9", 220.160, 66.500], ["M9", 212.160, 66.500], ["M9", 268.160, 16.500], ["M9", 260.160, 16.500]]
