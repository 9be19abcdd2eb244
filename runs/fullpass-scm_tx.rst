First full pass of scm_tx
=========================

The partition was taken from synthesis to GDS through every stage (synthesis, floorplan,
power grid, placement, scan stitching, clock tree, global route with repair, detailed route,
ECO, fill and GDS) and then judged by a whole ``signoff run signoff/scm_tx.toml``. The run
was made in a clean clone of cac4213 (RTL 8cdc654), with the back-end scripts (flow/cts.tcl,
grt.tcl, drt.tcl, eco.tcl, final.tcl) as they stood at 13:20, before they were committed;
their committed versions may differ. Verdict: SIGNOFF FAIL, 23 checks passed, five failed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, tx_on, SS
     - +13.6 ps
   * - hold slack, tx_on, FF
     - +9.8 ps
   * - setup and hold slack, scan_shift
     - +3,720 ps at SS, +9.3 ps at FF
   * - clock latency, skew, port skew
     - 238 ps, 44 ps, 21 ps
   * - clock pin slew at TT
     - 48.1 ps (limit 60)
   * - utilization
     - 61.9% of the 99 x 66 um rectangle (cells, taps, macros)
   * - cells, registers
     - 16,916 logic cells, 1,636 registers
   * - wire length, router markers
     - 89,087 um, 0
   * - power on the workload
     - 17.6 mW, of which 9.0 mW in the memories
   * - static IR drop
     - 0.33% (2.3 mV), limit 0.4%
   * - DRC markers beyond a stock block's
     - 545

Failures
--------

- **gatesim** (all 24 runs): from a random or all-ones start the bench took a coefficient
  word in cycle 1, before the core reset had reached the packer. The bench now takes words
  only once the reset has acted (e7bb563). The next gate-level run then stopped on an RTL
  assertion of the receive side in the same first cycles; assertions now wait for a reset
  (0749781). With both fixes, ``--only gatesim`` in the same clone passed all 24 runs (the
  twelve runs on the synthesized and on the final netlist, from three random starts and from
  all ones).
- **structure**: step[8] of the partition is unread at COLUMNS = 2. It is now listed under
  [[allow]] with its reason.
- **electrical**: build_start, hold and store_write meet logic without a port buffer. The
  placement stage must buffer every input port; not fixed yet.
- **drc**: 439 markers of M6.W.2 (M6 wider than 640 nm) and 106 of V7.M7.EN.1, all on the
  power grid's stacked vias from the M5 straps to the 2.0 um M8 straps, whose M6 and M7
  landing pads take the width of the M8 strap. Read in the grid database: the stack under a
  VSS strap at x = 60.9 um is 25 cuts tall (VIA56_25_1_78_78), so its M6 pad is 54 nm by
  1.93 um against the 0.64 um limit. The stack needs its rows limited (add_pdn_connect
  -max_rows) or M6 and M7 straps of their own; not fixed yet.
- **record**: runs/signoff.csv has no row yet; it needs a passing run with --record.

Not run
-------

The top level has not been routed at the current RTL, so the top's full run, the check of
levels, flat timing (scripts/flat_timing.tcl), the clamp check on a routed top
(scripts/check_clamps.tcl) and the VDD_TX-cut simulation on routed netlists were not run.
The VDD_TX-cut simulation ran on synthesized netlists of HEAD at that time and on the placed
top with a routed partition of the older RTL: both passed every check during the cut
(3,904 bypass words matched the model, no always-on flop unknown) and failed after power-up
on the clamp register, which e7bb563 fixes; scan_out[6:3] stays unknown after reset until
the chains' last flops are written, which is open.

Second run
----------

The partition was rebuilt through make at the current RTL with the committed back-end scripts
(e7a8ee3) and judged again by a whole ``signoff run`` (build/signoff/scm_tx_full). Verdict:
SIGNOFF OPEN, with drc, electrical (port buffers on build_start, p_valid and store_write) and
record failing, all three on signoff/pending. Figures: setup +21.5 ps, hold +12.1 ps, clock
pin slew 21.2 ps at TT, port skew 37 ps (bar 47 ps), static IR drop 0.379% (limit 0.4%),
power 25.1 mW on the workload, 545 DRC markers beyond a stock block's, 61.8% utilization.
The top was also routed once (setup +8.7 ps, hold +2.1 ps after extraction), but from an older
top netlist and partition abstract, so that run is not counted.
