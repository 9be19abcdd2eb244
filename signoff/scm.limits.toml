kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock of the 1.2 GHz speed grade (release 2.0). Releases 1.0 to 1.2 ran at 941 ps
# (1.0625 GHz); the port delays below stay at their 1.0625 GHz values in ps.
[[timing.clock]]
name = "clk"
modes = ["tx_on", "tx_off"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["tx_on", "tx_off"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "gain_*"
modes = ["tx_on", "tx_off"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "coef_*"
modes = ["tx_on", "tx_off"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "pwr_*"
modes = ["tx_on", "tx_off"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["tx_on", "tx_off"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["tx_on", "tx_off", "scan_shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "tap_period_times_columns"
value = "bench_tap_period_cycles * bench_columns"
max = 512

[[goal]]
figure = "tap_latency_over_two_periods"
value = "bench_max_tap_latency_cycles - 1024 / bench_columns"
max = 24

# Outline fixed at RTL freeze: a 165 um square bounding box around the L.
[[goal]]
figure = "die_area_um2"
max = 27225
