Placement at full size
======================

Both levels were taken through synthesis, floorplan, power grid and placement on the L
floorplan at 941 ps (flow/floorplan.tcl, flow/pdn.tcl, flow/place.tcl), with scan flops,
clock gates, 5% derates and 28 ps of setup uncertainty, and timed at SS with placement
parasitics and ideal clocks. The goal was a worst setup slack no worse than -47 ps (5% of
the period) at both levels.

First placements (P1, P2)
-------------------------

The first runs missed at both levels, and every failing path lay inside a MAC column of a
root array, about 26 cells deep. The worst path of scm_tx in P2, from its report::

  Startpoint: u_side.u_array.g_column[1].u_mac.byte_product[2][1]_reg
  Endpoint: u_side.u_array.g_column[1].u_mac.product_real[28]_reg
    ...
    935.92 ^ _27415_/Y (XOR2x2_ASAP7_75t_L)
    -68.43   slack (VIOLATED)

The complex-product stage added eight shifted byte products (four per 16 by 16 product, two
products per part) in one cycle: four carry-save levels and a 33-bit carry-propagate adder.

Four-term products (P3)
-----------------------

The stage now forms the four 16 by 16 products, four terms each, and the accumulator combined
each part's two products with its running sum. scm_tx came to +18.7 ps. The top, whose
receive array is the same module but sits in the corner zone with longer operand wires,
went to -63.9 ps on a new path: the first-step flag (fanout 14 through a BUFx6f) selecting
the accumulator's feedback, then a three-input 36-bit add::

  Startpoint: u_rx.u_array.c_first[0]_reg
  Endpoint: u_rx.u_array.g_column[1].u_mac.acc_real[34]_reg
    ...
    949.85 ^ u_rx.u_array.g_column[1].u_mac.acc_real[34]_reg/D
    -63.88   slack (VIOLATED)

Part sums in a stage of their own (P4)
--------------------------------------

Each part's difference or sum of products now has its own register stage, and the
accumulator adds two terms. ARRAY_LATENCY went from 7 to 8, which adds two cycles to the
tap latency (530 cycles against the limit of 536, from the workload run). Both levels then
met timing at placement, and the worst path moved back to the byte products.

.. list-table::
   :header-rows: 1

   * - level
     - P2 WNS (ps)
     - P3 WNS (ps)
     - P4 WNS (ps)
     - P4 TNS (ps)
   * - scm_tx
     - -68.4
     - +18.7
     - +33.9
     - 0
   * - scm
     - -30.7
     - -63.9
     - +24.5
     - 0

Utilization
-----------

The floorplan check (scripts/check_floorplan.tcl) on the P3 databases, from a clean clone:
scm_tx fills 53.9% of its 99 x 66 um rectangle (limit about 60%, review finding R4), and the
whole design 51.6% of the L (target 54%, die 165 x 165 um with the 66 x 66 um notch). The
outline stays at S = 165 um until RTL freeze.

Early sign-off
--------------

``make early`` runs ``signoff run --early`` on each placed database. On the P3 databases
both levels gave SIGNOFF PARTIAL with lock, placement (taps), sdc, constrained and exceptions
passing. scm_tx timed 3,532 endpoints with 2 exceptions; scm timed 12,934 endpoints with 22
exceptions covering 414 endpoints, and noted that rst_n and ring_rst_n are timed by
set_max_delay alone, with no port budget. The early run does not judge slack, clock
latencies or scan outputs (chains are stitched after placement).

Not run here
------------

Clock trees, routing, extraction and the fast corner belong to the full pass. One clock-tree
and global-route run of scm_tx on the P3 RTL (run C3) repaired to +0.6 ps setup at SS and
+15.0 ps hold at FF after global route.
