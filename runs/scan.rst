Scan chains
===========

Synthesis makes every flop an SDFHx1 with SE on scan_enable and SI tied low. The scan stage
stitches the chains on the placed database of each level (``make scan-scm_tx``, ``make
scan-scm``), and ``make scan-sim`` shifts a pattern through every chain of the stitched
netlists. The figures are from the current RTL, synthesized and placed with the flow as it
stands.

Chains
------

This table and the rules under it are meant for the plan, section "Modes".

.. list-table::
   :header-rows: 1

   * - chain
     - level
     - clock
     - domain
     - flops
   * - 0
     - scm_tx
     - clk (gated transmit clock)
     - VDD_TX
     - 499
   * - 1
     - scm_tx
     - clk (gated transmit clock)
     - VDD_TX
     - 499
   * - 2
     - scm_tx
     - clk (gated transmit clock)
     - VDD_TX
     - 498
   * - 3
     - scm
     - clk
     - VDD
     - 793
   * - 4
     - scm
     - clk
     - VDD
     - 792
   * - 5
     - scm
     - clk
     - VDD
     - 792
   * - 6
     - scm
     - clk
     - VDD
     - 792
   * - 7
     - scm
     - ring_clk
     - VDD
     - 297

- Each chain holds the flops of one clock root and one supply. The stage finds a flop's clock
  by tracing its CLK pin back through the clock gates to the clk or ring_clk port, and stops on
  any other cell in the way.
- Chains of one clock are balanced to within one flop. A synchronizer pair can add one more.
- The flops of one clock are walked in horizontal bands, left to right and back, and the walk
  is cut into chains. Each chain starts at the end nearer its scan_in pin.
- A synchronizer's first stage is always followed directly by its own second stage, so no
  chain ends on it.
- No lockup latch is used. No chain changes clock root, so the only skew inside a chain is
  between gated branches of one tree, which clock tree synthesis balances and hold repair
  covers in scan_shift.
- Chains 0 to 2 are stitched inside scm_tx. At the top, scan_in[2:0] go straight to the
  partition's pins, and scan_out[2:0] come from the clamps.
- SDFHx1 has only QN, so every flop inverts. A chain of n flops returns scan_in n cycles
  later, inverted when n is odd. The clamps and buffers do not invert.

Stitching run
-------------

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chain wire (um)
     - buffers added
     - scan_shift setup WNS (ns)
     - scan_shift hold WNS (ps)
   * - scm_tx
     - 1,496
     - 3,352
     - 0
     - +3.68
     - +13.3
   * - scm
     - 3,466
     - 9,447
     - 12
     - +0.80
     - -8.1

Chain wire is the Manhattan sum from scan_in through every flop to scan_out. At the top the
walk crosses the macro rows, and 14 hops of 40 to 101 um remain where a band meets a bank or a
working copy. After stitching, repair in shift mode found four slew violations at the top, on
nets that the chain wires had lengthened, and inserted 12 buffers on four nets. The
stage then reports no slew, capacitance or fanout violation at either level.

Timing is with ideal clocks and placement parasitics. Neither figure at the top is a shift
path. The setup figure is the 941 ps bound on the ring handshake, and the hold figure is the
path from ring_in_data into the ring node, which the clock tree stage repairs. Every other
path at the top, the shift paths among them, has at least 5.6 ns of setup slack.

Shift simulation
----------------

The testbench drives scm with scan_enable and scan_mode high and both clocks at 10 ns (ring_clk
3 ns behind clk). It feeds each chain its own pseudo-random stream for the longest chain plus
256 cycles. It then checks that scan_out equals scan_in delayed by the chain's length from the
stage's report and inverted for an odd length, with every compared bit known. The simulation
is Icarus on the netlists written from both 5_scan.odb files, with the kit's cell models renamed
for the L and SL cells and the project's SRAM models. Each flop's QN gets 100 ps in that copy
of the models, so that a flop behind a zero-delay clock gate cannot take its neighbour's new
value in the same time step. A run without that delay also passed, but its result rests on
the simulator's event order.

::

    chain 0: 499 flops, inverted, as expected
    chain 3: 793 flops, inverted, as expected
    chain 4: 792 flops, not inverted, as expected
    chain 7: 297 flops, inverted, as expected
    scan_tb: PASS, 8 chains shifted for 1049 cycles

The run takes two to two and a half minutes, most of it in simulation.

On a scratch copy of both netlists we cut SI of flop 200 of chain 1 (inside scm_tx) and of
flop 300 of chain 4, and let flop 401 of chain 6 take the SI of flop 400. The run then failed:

::

    chain 1: FAIL, no length up to 793 fits what scan_out[1] gave
    chain 4: FAIL, no length up to 793 fits what scan_out[4] gave
    chain 6: FAIL, 791 flops, inverted, expected 792
    scan_tb: FAIL, 3 of 8 chains

Not checked
-----------

- Capture, and any pattern other than a flush. No ATPG was run.
- Shift timing after the clock tree and routing, and hold across gated branches, which is left
  to the later stages and sign-off's scan_shift mode.
- The simulation has no cell delays apart from the QN delay above.
