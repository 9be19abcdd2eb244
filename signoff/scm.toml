include = "signoff/scm.limits.toml"
design = "design.json"

[files]
synth = "build/scm/1_synth.v"
odb = "build/scm/final.odb"
gds = "build/scm/final.gds"

[[mode]]
name = "tx_on"
sdc = ["constraints/scm_tx_on.sdc"]

[[mode]]
name = "tx_off"
sdc = ["constraints/scm_tx_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scm_scan_shift.sdc"]

# Feed points of the bumps (build/scm/bumps.csv, 40 um pitch, VDD_TX only over the partition),
# three on each M9 strap under a pad, as flow/bumps.tcl writes them from the top's grid.
[power]
# Each SRAM gets 2.83 mW, the requirement's estimate of 2.5 mW scaled from 1.0625 to 1.2 GHz, on
# top of the internal power that its typical Liberty view states, so power and drop are judged
# above the requirement's condition.
macro_mw.fakeram_256x64 = 2.83
macro_mw.fakeram7_256x32 = 2.83
macro_mw.fakeram7_128x64 = 2.83
sources.VDD = [
  ["M9", 14.080, 85.200],
  ["M9", 14.080, 90.000],
  ["M9", 14.080, 94.800],
  ["M9", 8.080, 85.200],
  ["M9", 8.080, 90.000],
  ["M9", 8.080, 94.800],
  ["M9", 2.080, 85.200],
  ["M9", 2.080, 90.000],
  ["M9", 2.080, 94.800],
  ["M9", 56.080, 125.200],
  ["M9", 56.080, 130.000],
  ["M9", 56.080, 134.800],
  ["M9", 50.080, 125.200],
  ["M9", 50.080, 130.000],
  ["M9", 50.080, 134.800],
  ["M9", 44.080, 125.200],
  ["M9", 44.080, 130.000],
  ["M9", 44.080, 134.800],
  ["M9", 98.080, 85.200],
  ["M9", 98.080, 90.000],
  ["M9", 98.080, 94.800],
  ["M9", 92.080, 85.200],
  ["M9", 92.080, 90.000],
  ["M9", 92.080, 94.800],
  ["M9", 86.080, 85.200],
  ["M9", 86.080, 90.000],
  ["M9", 86.080, 94.800],
  ["M9", 134.080, 45.200],
  ["M9", 134.080, 50.000],
  ["M9", 134.080, 54.800],
  ["M9", 128.080, 45.200],
  ["M9", 128.080, 50.000],
  ["M9", 128.080, 54.800],
  ["M9", 122.080, 45.200],
  ["M9", 122.080, 50.000],
  ["M9", 122.080, 54.800],
]
sources.VDD_TX = [
  ["M9", 14.080, 5.200],
  ["M9", 14.080, 10.000],
  ["M9", 14.080, 14.800],
  ["M9", 8.080, 5.200],
  ["M9", 8.080, 10.000],
  ["M9", 8.080, 14.800],
  ["M9", 2.080, 5.200],
  ["M9", 2.080, 10.000],
  ["M9", 2.080, 14.800],
  ["M9", 56.080, 45.200],
  ["M9", 56.080, 50.000],
  ["M9", 56.080, 54.800],
  ["M9", 50.080, 45.200],
  ["M9", 50.080, 50.000],
  ["M9", 50.080, 54.800],
  ["M9", 44.080, 45.200],
  ["M9", 44.080, 50.000],
  ["M9", 44.080, 54.800],
  ["M9", 92.080, 5.200],
  ["M9", 92.080, 10.000],
  ["M9", 92.080, 14.800],
  ["M9", 86.080, 5.200],
  ["M9", 86.080, 10.000],
  ["M9", 86.080, 14.800],
]
sources.VSS = [
  ["M9", 5.080, 45.200],
  ["M9", 5.080, 50.000],
  ["M9", 5.080, 54.800],
  ["M9", 11.080, 45.200],
  ["M9", 11.080, 50.000],
  ["M9", 11.080, 54.800],
  ["M9", 17.080, 45.200],
  ["M9", 17.080, 50.000],
  ["M9", 17.080, 54.800],
  ["M9", 17.080, 125.200],
  ["M9", 17.080, 130.000],
  ["M9", 17.080, 134.800],
  ["M9", 11.080, 125.200],
  ["M9", 11.080, 130.000],
  ["M9", 11.080, 134.800],
  ["M9", 5.080, 125.200],
  ["M9", 5.080, 130.000],
  ["M9", 5.080, 134.800],
  ["M9", 41.080, 5.200],
  ["M9", 41.080, 10.000],
  ["M9", 41.080, 14.800],
  ["M9", 47.080, 5.200],
  ["M9", 47.080, 10.000],
  ["M9", 47.080, 14.800],
  ["M9", 53.080, 5.200],
  ["M9", 53.080, 10.000],
  ["M9", 53.080, 14.800],
  ["M9", 53.080, 85.200],
  ["M9", 53.080, 90.000],
  ["M9", 53.080, 94.800],
  ["M9", 47.080, 85.200],
  ["M9", 47.080, 90.000],
  ["M9", 47.080, 94.800],
  ["M9", 41.080, 85.200],
  ["M9", 41.080, 90.000],
  ["M9", 41.080, 94.800],
  ["M9", 83.080, 45.200],
  ["M9", 83.080, 50.000],
  ["M9", 83.080, 54.800],
  ["M9", 89.080, 45.200],
  ["M9", 89.080, 50.000],
  ["M9", 89.080, 54.800],
  ["M9", 95.080, 45.200],
  ["M9", 95.080, 50.000],
  ["M9", 95.080, 54.800],
  ["M9", 95.080, 125.200],
  ["M9", 95.080, 130.000],
  ["M9", 95.080, 134.800],
  ["M9", 89.080, 125.200],
  ["M9", 89.080, 130.000],
  ["M9", 89.080, 134.800],
  ["M9", 83.080, 125.200],
  ["M9", 83.080, 130.000],
  ["M9", 83.080, 134.800],
  ["M9", 137.080, 5.200],
  ["M9", 137.080, 10.000],
  ["M9", 137.080, 14.800],
  ["M9", 131.080, 5.200],
  ["M9", 131.080, 10.000],
  ["M9", 131.080, 14.800],
  ["M9", 125.080, 5.200],
  ["M9", 125.080, 10.000],
  ["M9", 125.080, 14.800],
  ["M9", 137.080, 85.200],
  ["M9", 137.080, 90.000],
  ["M9", 137.080, 94.800],
  ["M9", 131.080, 85.200],
  ["M9", 131.080, 90.000],
  ["M9", 131.080, 94.800],
  ["M9", 125.080, 85.200],
  ["M9", 125.080, 90.000],
  ["M9", 125.080, 94.800],
]

# Release 1.1's goal of 73.8 mW at the sustained workload, 15% below release 1.0's 86.8 mW (run
# R1), scaled from 1.0625 to 1.2 GHz.
[[goal]]
figure = "power_mw"
max = 83.3

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "scm_tx"
lef = "build/scm_tx/scm_tx.lef"
gds = "build/scm_tx/final.gds"
lib = { SS = "build/scm_tx/scm_tx_tx_on_SS.lib", TT = "build/scm_tx/scm_tx_tx_on_TT.lib", FF = "build/scm_tx/scm_tx_tx_on_FF.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset inputs, each taken through a two-stage synchronizer in its own clock domain; ring_rst_n also through one in the clk domain, which holds the ring bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_reg", "u_ring_node.request_open_reg", "u_ring_bridge.acknowledge_reg"]
reason = "request, window and acknowledge levels of the four-phase ring handshake, each taken through a two-stage synchronizer; the request stays high until the acknowledge, and the acknowledge until the request is seen low"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write*", "u_ring_node.request_address*", "u_ring_node.request_data*", "u_ring_bridge.acknowledge_done*", "u_ring_bridge.acknowledge_data*"]
reason = "the request fields are written only while the handshake is idle and held until the request falls after its acknowledge (or at a ring reset, which clk must run through and which lasts far longer than the take), and the clk side takes them once the synchronized request has been high for three edges; the response is written only at the edge at which the acknowledge rises and held while it is high, and the ring side takes it on the synchronized acknowledge level"

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis makes every flop a scan flop on scan_enable, and the chains from scan_in to scan_out are stitched after placement"
