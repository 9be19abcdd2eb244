First synthesis
===============

Both levels were synthesized with ``make synth-scm_tx`` and ``make synth-scm`` (flow/synth.tcl,
Yosys with the LVT and SLVT SS libraries, a delay target of 80% of 941 ps). The counts come from
``build/<level>/synth_cells.rpt``. The top holds scm_tx as a black box, so its row counts the top
alone. Every flop is a scan flop (SDFHx1) and every clock gate an ICG with its test enable on
scan_enable.

.. list-table::
   :header-rows: 1

   * - level
     - logic cells
     - flops
     - ICGs
     - standard cell area (um2)
     - macro area (um2)
     - SLVT share
   * - scm_tx
     - 15,849
     - 1,372
     - 19
     - 2,324
     - 1,032
     - 4.7%
   * - scm
     - 19,459
     - 3,342
     - 76
     - 3,327
     - 4,470
     - 4.3%
   * - both
     - 35,308
     - 4,714
     - 95
     - 5,651
     - 5,502
     -

Logic cells include 877 and 1,096 buffers and the 74 clamp gates of the top. The total of
40,117 cells stays under the plan's 50,000, and the standard cell area under its 6,500 um2.

With ideal clocks and no wire load, OpenSTA on each netlist with its tx_on SDC gave a worst
setup slack of +34 ps (scm_tx) and +33 ps (scm, against a Liberty view written from the scm_tx
netlist) at SS. The critical path in both is the 16 by 8 bit partial product of a MAC column.

What we changed before this run
-------------------------------

- The first try mapped adders to the default ripple carry, which left a 16-bit Booth product
  148 ps over the period on a test column. Kogge-Stone adders brought it to +31 ps for 5% more
  area, and the flow now uses them.
- ABC reads the SLVT cells at 1.6 times their area, so that SLVT lands only where the delay
  target needs it. On the same test column this cut SLVT from 13.8% to 8.3% of cells and the
  slack from +45 to +31 ps.
- Seven clamp gates of the top (p_valid, p_index and build_busy) were first removed, because
  nothing on the always-on side reads those partition outputs. Kit cells instantiated in the
  RTL are now kept.

COLUMNS trials
--------------

Each trial synthesized both levels with a copy of scm_pkg.sv under build/columns_trial/ whose
COLUMNS was changed, passed first in the file list in place of rtl/scm_pkg.sv. The RTL was the
same as above.

.. list-table::
   :header-rows: 1

   * - COLUMNS
     - scm_tx cells
     - scm cells
     - both
     - standard cell area (um2)
   * - 1
     - 10,280
     - 16,003
     - 26,283
     - 3,815
   * - 2
     - 17,240
     - 22,877
     - 40,117
     - 5,651
   * - 4
     - 31,734
     - 38,306
     - 70,040
     - 9,687

COLUMNS = 2 comes nearest to the planned 50,000 cells. At COLUMNS = 4 the scm_tx rectangle of
0.6S by 0.40S would be 81% full before any repair or clock tree buffer, so that setting would
also need a larger outline. Timing was not checked at COLUMNS = 1 or 4.

At COLUMNS = 4 the second pair works on row i + 1 and shares the right word (review finding
R6). That schedule is in the RTL and passed the root array's unit bench at COLUMNS = 4, but
it was not taken through the top-level bench or the flow, since COLUMNS stays at 2.
