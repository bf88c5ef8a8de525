kind = "block"
kit = "asap7"
cells = 100000                     # twice the planned 50,000 placed cells

[limits]
# 3% of 0.63 V at 1.25 times the power-virus power. Static drop scales with
# current, so at the virus's own power the bar is 3% / 1.25.
ir_drop_pct = 2.4

[power]
mode = "func"
corner = "SS"
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
macro_mw = { fakeram_256x64 = 2.0, fakeram7_64x256 = 3.5, fakeregfile_128x64 = 1.5 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.943

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# THROUGHPUT AND LATENCY
# All taps hitting: one hit every 384 / MACS cycles (12 at 32 MACs).
[[goal]]
figure = "decode_mac_cycles"
value = "bench_hit_interval_cycles * bench_macs"
max = 384

[[goal]]
figure = "bench_macs"
min = 24
max = 40

[[goal]]
figure = "bench_miss_interval_cycles"
max = 32

[[goal]]
figure = "bench_hit_latency_cycles"
max = 36

# OUTLINE
# Fixed at RTL freeze: the 3:2 bounding box of the L, 283.392 x 190.080 um,
# from 54% starting utilization over the L's core. It never grows.
[[goal]]
figure = "die_area_um2"
max = 53867.2

[[goal]]
figure = "die_width_um"
max = 283.392

[[goal]]
figure = "die_height_um"
max = 190.080
