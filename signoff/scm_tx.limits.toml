kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock of the 1.2 GHz speed grade (release 2.0). Releases 1.0 to 1.2 ran at 941 ps
# (1.0625 GHz).
[[timing.clock]]
name = "clk"
modes = ["tx_on"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]
