include = "signoff/scm_tx.limits.toml"
design = "designs/scm_tx.json"

[files]
synth = "build/scm_tx/1_synth.v"
odb = "build/scm_tx/final.odb"
gds = "build/scm_tx/final.gds"

[[mode]]
name = "tx_on"
sdc = ["constraints/scm_tx_tx_on.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scm_tx_scan_shift.sdc"]

# The partition's port budgets: the top takes 40% of the period for an input and 20% for an
# output, which reaches its clamp and the clamp register beside the partition.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Recorded beside the top's power goal, since the top counts the partition's own run.
[[goal]]
figure = "power_mw"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis makes every flop a scan flop on scan_enable, and the chains from scan_in to scan_out are stitched after placement"

[power]
# Each SRAM gets 2.83 mW, the requirement's estimate of 2.5 mW scaled from 1.0625 to 1.2 GHz, on
# top of the internal power that its typical Liberty view states, so power and drop are judged
# above the requirement's condition.
macro_mw.fakeram7_256x32 = 2.83
macro_mw.fakeram7_128x64 = 2.83

[[allow]]
what = "unread_input"
names = ["step[8]"]
reason = "the step port is nine bits wide for the 512 steps of COLUMNS = 1; at COLUMNS = 2 a tap has 256 steps and the top bit is always zero"

# The partition's own bench reaches what the top's bench cannot see at the partition's ports,
# such as a product pulse after a transmit reset (runs/function.rst, "Survivors").
[[extra_bench]]
top = "scm_tx_tb"
files = ["tb/scm_tx_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
