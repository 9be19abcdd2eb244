Serandite-SCM integration notes
===============================

scm is a hard block on an L-shaped outline of 165 by 165 um whose top-right 66 by 66 um notch
is left to the convolution engine's delay lines. It holds the transmit partition scm_tx on the
switched supply VDD_TX, and everything else on VDD. The views are described in the hand-off
note (section "Views"). Figures here are from the build of commit ade28ac (run T2), and the
release build will refresh them.

Pins
----

Every signal pin sits on the block's edge, on M4 on vertical edges and on M5 on horizontal
ones, and is placed by the routed database. Coordinates are in um from the lower-left corner.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge
     - layer
     - span along the edge
   * - gain stream (gain_valid, gain_ready, gain_addr, gain_data)
     - 76
     - left (x = 0)
     - M4
     - y 69.9 to 161.1
   * - coefficients (coef_data[0] to [9], coef_valid, coef_ready)
     - 12
     - notch, vertical edge (x = 99)
     - M4
     - y 100.7 to 114.9
   * - coefficients (coef_data[10] to [63], coef_tap, coef_index, coef_last)
     - 65
     - notch, horizontal edge (y = 99)
     - M5
     - x 100.1 to 115.4
   * - clk
     - 1
     - bottom (y = 0)
     - M5
     - x 103.0
   * - power control (pwr_*)
     - 4
     - bottom
     - M5
     - x 104.3 to 108.4
   * - ring_clk, ring_in_*, ring_out_*
     - 19
     - bottom
     - M5
     - x 109.7 to 134.0
   * - ring_rst_n, rst_n
     - 2
     - bottom
     - M5
     - x 135.4 and 136.7
   * - scan_enable, scan_mode, scan_in, scan_out
     - 18
     - bottom
     - M5
     - x 138.1 to 161.0
   * - VDD, VDD_TX, VSS
     - 3
     - straps across the die
     - M9
     -

The exact pin shapes are in scm.lef.

Clocks
------

clk (941 ps) and ring_clk (5 ns) are asynchronous to each other. In scan shift both run at
10 ns. Each clock is ideal at the pin in the Liberty views, which hold the insertion delay
inside their arcs. The port budgets of the specification count from the mean clock arrival at
the block's registers. In the hand-off SDCs this is the arrival at one reference register, late
for -max delays and early for -min delays, added to each port delay (hand-off note, section
"Constraints"). The table gives that reference and the spread of the whole tree as the views
state it (min_clock_tree_path and max_clock_tree_path, rising edge).

These figures must be refreshed, because the clock tree is being redesigned.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clk reference, early / late (ps)
     - clk tree, min / max (ps)
     - ring_clk reference, early / late (ps)
     - ring_clk tree, min / max (ps)
   * - tx_on
     - SS
     - 484 / 551
     - 153 / 627
     - 108 / 127
     - 106 / 130
   * - tx_on
     - TT
     - 363 / 412
     - 115 / 472
     - 81 / 94
     - 79 / 97
   * - tx_on
     - FF
     - 294 / 334
     - 94 / 385
     - 66 / 76
     - 65 / 78
   * - tx_off
     - SS
     - 484 / 551
     - 443 / 627
     - 108 / 127
     - 106 / 130
   * - tx_off
     - TT
     - 363 / 412
     - 333 / 472
     - 81 / 94
     - 79 / 97
   * - tx_off
     - FF
     - 294 / 334
     - 270 / 385
     - 66 / 76
     - 65 / 78
   * - scan_shift
     - SS
     - 502 / 566
     - 153 / 627
     - 102 / 120
     - 106 / 130
   * - scan_shift
     - TT
     - 377 / 425
     - 115 / 472
     - 77 / 90
     - 79 / 97
   * - scan_shift
     - FF
     - 307 / 345
     - 94 / 385
     - 64 / 73
     - 65 / 78

The clk tree minimum in tx_on and scan_shift is the clock pin of the partition, which has its
own tree behind it. In tx_off the transmit clock gate is held shut, so the minimum is an
always-on register. The views carry no on-chip variation, while sign-off derates every delay
by 5% (10% on the SRAMs).

Resets
------

Both reset inputs are asynchronous and active low, and each enters a two-stage synchronizer in
its own clock domain. The transmit reset is internal.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clock
     - clears
     - leaves
   * - rst_n
     - 8 cycles with clk running
     - clk
     - the core, the schedule, the gain port, the packer, the registers and the power
       controller, which then runs a transmit reset
     - the ring node, the SRAM contents
   * - ring_rst_n
     - 8 cycles with ring_clk running
     - ring_clk
     - the ring node and its half of the handshake
     - the registers and the coefficient stream
   * - transmit reset
     - 16 cycles of clk, issued by the power controller
     - clk
     - every register of scm_tx, the transmit loaded bits and copy valid flags
     - the receive side and all always-on logic

The core leaves reset at edge 2 after rst_n is first sampled high at edge 0. gain_ready rises
at the next edge, so the first gain word can be taken at edge 3. No port takes a transfer
while the logic behind it is in reset.

Power sequence of VDD_TX
------------------------

The power manager switches VDD_TX at the package and talks to scm over four clk-domain
signals. The inputs are registered once inside, and every output comes from a flip-flop. One
tap is 256 cycles and one sweep 8192 cycles.

Power-down:

#. The manager raises pwr_tx_off_req and holds it. A request first sampled at edge e acts at
   the first tap boundary at or after e + 2, so within 258 cycles.
#. From that boundary new taps take the bypass path (H = R G). The controller waits until the
   last product word of the last transmit tap is written, about ten cycles after the boundary
   without back-pressure and later when coef_ready holds the datapath.
#. It then closes the clamps, stops the transmit clock and asserts the transmit reset, all in
   one cycle, and raises pwr_tx_off_ack in the next. From the idle state, where the clamps are
   already closed, it goes straight to this step.
#. With pwr_tx_off_ack high the manager may cut VDD_TX. pwr_tx_rail_good falls with it.

Power-up:

#. The manager restores VDD_TX, waits for pwr_tx_rail_good, and then lowers pwr_tx_off_req.
#. The controller lowers pwr_tx_off_ack and runs the transmit reset for 16 cycles with the
   clock running. The clamps stay closed and the block stays in bypass.
#. Software reloads the transmit drops over the register ring and sets tx_enable. The
   interpolator builds a transmit copy during the next sweep.
#. At the sweep boundary at which the arrays swap to that copy the clamps open, bypass ends and
   pwr_tx_active rises. This is at least one sweep after the reload.

If pwr_tx_rail_good falls at any time outside the off state, the clamps close in the next
cycle, ERROR[2] is set and the controller goes to the off state. The coefficients of the taps
in flight are then wrong. A request withdrawn before the controller acts on it is dropped.

Power intent
------------

constraints/scm.upf (scm.upf in the hand-off) describes two domains.

.. list-table::
   :header-rows: 1

   * - domain
     - elements
     - supply
     - states
   * - PD_AON
     - the whole block except u_tx
     - VDD, VSS
     - on (0.63 to 0.77 V)
   * - PD_TX
     - u_tx (scm_tx)
     - VDD_TX, VSS
     - on (0.63 to 0.77 V) or off

The power state table has tx_on (both on) and tx_off (VDD_TX off). There is no power switch
in the block. Every one of the 74 outputs of scm_tx (p_valid, p_index, p_word, build_busy and
three scan outputs) passes through an AND gate of the top, powered from VDD and placed outside
the partition. The UPF names these gates as the isolation, clamping to 0 while the enable is
low. The enable is the power controller's clamp-open register ORed with scan_mode, so scan
mode holds the clamps open. The kit has no isolation cell, and none may be inserted.

Supply and bumps
----------------

The bumps are on a 40 um grid with 16 um pads, and bumps.csv gives each one's net and centre.
The bump in the notch is left out. The three VDD_TX bumps lie over the partition, which spans
x 0 to 99 and y 0 to 66.

.. list-table::
   :header-rows: 1

   * - net
     - bumps
     - centres (x, y)
   * - VDD
     - 5
     - (10, 130), (50, 90), (90, 130), (130, 10), (130, 90)
   * - VDD_TX
     - 3
     - (10, 50), (50, 10), (90, 50)
   * - VSS
     - 7
     - (10, 10), (10, 90), (50, 50), (50, 130), (90, 10), (90, 90), (130, 50)

Power reaches the bumps through M9 straps. VDD_TX straps on M9 over the partition land on its
own M8 grid. The static drop budget is split as 2.0% for the top and 0.4% for the partition,
against 3% for the chip's share at 1.25 times the sustained workload's power.

Notch keep-out
--------------

The notch spans x 99 to 165 and y 99 to 165. The LEF leaves it open on every layer, with its
obstructions split into the two arms of the L, and no pin or shape of the block lies in it.
Its SIZE is still the 165 by 165 um bounding box, because the kit's technology LEF has no
overlap layer to describe an L, so a placer must be told to use the notch. The coefficient
pins face the notch on its two inner edges.

Estimates
---------

The twelve SRAMs (fakeram_256x64, fakeram7_256x32, fakeram7_128x64) have a typical view only,
read at every corner, and their layout is an empty cell. Every figure that rests on them is an
estimate:

* the block's internal timing at SS and FF, and so the statement that it closes, through every
  path into or out of an SRAM;
* the internal power and the static IR drop, where each SRAM is counted at 2.5 mW;
* the GDS, in which the SRAMs are empty.

No arc of the Liberty views passes through an SRAM, because every port is met by a flip-flop
or, for the partition's scan outputs, a clamp. The clock insertion delays above do not rest on
them either.
