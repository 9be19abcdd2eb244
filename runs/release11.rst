Release 1.1 (run R2)
====================

Release 1.1 recovers power at the sustained workload and keeps every target of release 1.0.
Each SRAM is clocked through its own clock gate, enabled by its ce (734a93e, the analysis in
runs/power.rst), and the same rebuild folds in the release 1.0 findings R-1 (a clock-path
slew limit in every SDC, met and measured at every tree pin) and R-2 (a fanout limit of 32
for data nets). The top draws 61.2 mW on the workload at TT against 86.8 mW in release 1.0,
29.4% less, under the goal of 73.8 mW.

How the build was made
----------------------

Release 1.1 is the build of commit 0f61af3, made by one call in a fresh clone with an empty
build/ folder, on 8 threads pinned to cores 7 to 14:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record CPUS=7-14      16:51 to 18:35
   signoff-scm_tx: SIGNOFF PASS, own checks PASS
   signoff-scm: SIGNOFF PASS, own checks PASS

The ``--record`` flag renews runs/signoff.csv from the same runs, because the record check
compares every main figure with the file within 2%, and release 1.0's figures (86.8 mW among
them) would fail it by design. The renewed file was committed (2d280f3), and ``signoff run
--release`` was then run at both levels on the same build, in runs of their own with their own
output folders, against that commit. ``make handoff-check`` and ``make scan-sim`` ran on the
same build.

Three earlier calls from fresh clones did not finish, and each decided a fix:

.. list-table::
   :header-rows: 1

   * - call
     - commit
     - what stopped it
     - fix
   * - RC1
     - 8904678
     - The partition's second ECO round, which reroutes only the nets it touches, stopped on
       ``[ERROR DRT-1231] Pin u_side.u_array.g_column\[1\].u_mac.product_real_imag\[8\]_reg/SE
       does not have access point``, beside a cell that the round had resized. Its global
       route also showed a 59-load net that repair had made by removing a fanout buffer.
     - 98e4b20: such a round is made again in a new session with every net rerouted. Run on
       RC1's database, the repeated round 2 routed and left no violation. 4148e32: data nets
       are cut at placement by the flow's own step (below).
   * - RC2
     - 7a4022c
     - Stopped by hand during the partition's detailed route once the fanout fault above was
       found.
     - as above
   * - RC3
     - 98e4b20
     - The partition's final stage: ``final: 208 supply pins on no net, the first
       fanout_buffer_0/VDD``. global_connect leaves dont_touch cells alone (ODB-0383).
     - 0f61af3: the fanout buffers are connected before they are marked dont_touch.

Power
-----

Sign-off's power check (workload +test=workload, TT, each SRAM with its view and 2.5 mW) on
release 1.0 (R1) and release 1.1 (R2). The groups are sign-off's, and the partition counts in
the top as a macro with its own run's figure. ``python3 scripts/power_breakdown.py BUILD``
recomputes every group from power/instances.tsv and agrees with report.json to 0.00% on both
builds.

.. list-table::
   :header-rows: 1

   * - mW
     - scm_tx R1
     - scm_tx R2
     - scm R1
     - scm R2
   * - SRAM views
     - 9.0
     - 2.0
     - 27.0
     - 7.5
   * - SRAM fixed estimate
     - 7.5
     - 7.5
     - 22.5
     - 22.5
   * - partition
     -
     -
     - 23.5
     - 16.6
   * - clock
     - 1.7
     - 1.7
     - 4.4
     - 5.2
   * - sequential
     - 1.7
     - 1.7
     - 3.1
     - 3.1
   * - combinational
     - 3.7
     - 3.8
     - 6.2
     - 6.3
   * - total
     - 23.5
     - 16.6
     - 86.8
     - 61.2

By unit, the SRAM columns moved as runs/power.rst predicted, to the hundredth of a milliwatt:
the twelve views' internal power fell from 34.3 to 7.9 mW (6.35 mW at the top and 1.59 mW in
the partition, exactly the gated figures of the prediction). The predicted top total was
60.4 mW. The difference of 0.8 mW is the clock tree, which grew from 4.4 to 5.2 mW: the
twelve gates now count as clock cells, and the top's tree has 83 delay buffers against 38,
because the SRAM gates are fed higher up the tree and the balance pulls the other branches
to the new mean.

.. list-table::
   :header-rows: 1

   * - unit (mW)
     - R1
     - R2
   * - u_gain_banks (4 SRAMs)
     - 12.4
     - 2.6
   * - u_corner_turn (2 SRAMs)
     - 6.3
     - 3.8
   * - u_rx.g_copy (2 SRAMs)
     - 6.0
     - 1.7
   * - u_rx.u_root_store
     - 3.0
     - 0.2
   * - u_rx.u_array
     - 8.1
     - 8.2
   * - clock tree buffers and gates of scm
     - 4.4
     - 5.2
   * - u_side.g_copy and u_side.u_root_store (scm_tx)
     - 9.0
     - 2.0
   * - u_side.u_array (scm_tx)
     - 5.3
     - 5.4

Before routing, the levers were judged at the tree stage. The partition's tree-stage database
with the release's activity (scripts/power_estimate.tcl) gave 9.16 mW for its cells and
SRAM views, 16.7 mW with the fixed estimate, against the predicted 16.56 mW. Only 71% of its
pins matched the release's activity file by name, since synthesis renumbers the logic cells
after an RTL change, so the script marks that estimate as failing its 90% bar and the rest
was propagated. That estimate was made on RC1's tree-stage database while RC1 routed, and
the calls that followed routed without a stop. The prediction from the analysis (60.4 mW) was
13 mW under the goal. The same script on the release's top tree-stage database, run after the
release call, gives 22.40 mW for the top's cells and SRAM views (74% of pins named), 61.6 mW
with the fixed estimate and the partition, against the measured 61.2 mW.

Sign-off
--------

``signoff run --release`` on the release build, after the record commit:

.. code-block:: text

   SIGNOFF PASS scm_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS scm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - scm_tx
     - scm
   * - setup slack, worst mode and corner
     - +15.9 ps (tx_on SS)
     - +9.1 ps (tx_on SS)
   * - hold slack
     - +1.0 ps (FF)
     - +3.4 ps (FF)
   * - clock latency, skew, port skew (SS)
     - 190 ps, 24.6 ps, 12.3 ps
     - 262 ps, 46.8 ps, 25.7 ps
   * - clock slew at register pins (TT)
     - 19.6 ps
     - 22.1 ps
   * - timed endpoints
     - 7,382
     - 25,768
   * - placed cells, cell area
     - 19,274, 2,702 um2
     - 26,386, 4,081 um2
   * - wire length, DRC beyond the stock markers
     - 86,285 um, 0
     - 174,283 um, 0
   * - power (workload, TT), static IR drop
     - 16.6 mW, 0.235%
     - 61.2 mW, 0.80%
   * - coverage, lines and branches
     - 98.6%, 99.0%
     - 99.1%, 99.0%
   * - mutants, all and control (the design's own bench)
     - 27 of 30, 19 of 20
     - 27 of 30, 14 of 20
   * - hold buffers, clock tree buffers (delay buffers), clock gates
     - 462, 74 (5), 165
     - 857, 310 (83), 474

The partition's ECO found nothing to fix. The top's first round added 39 cells for one hold
miss, rerouted every net and left no violation.

Worst paths
-----------

The top's worst setup path is still in the receive array, from
u_rx.u_array.left_element[0][30]_reg to g_column[1].u_mac.byte_product[3][33]_reg, +9.1 ps at
SS. It launches at 284 ps and is captured at 224 ps after the 5% early derate, 60 ps of the
period lost to the tree, and its widest net is a BUFx5 driving 24 loads. No data net of
either final database has more than 32 loads (R-2). The partition's worst path is the same
structure in the transmit array, +15.9 ps.

The SRAM clock gates' enables, from an own OpenSTA session on the final databases with their
SPEF at SS, without the 5% derate: +57.0 ps at gain bank 2 and +62.0 ps at bank 0 (their ce
comes from the arbiter's grant), +49.1 ps at the partition's root store (its ce starts at the
hold input), 111 to 212 ps at the other nine. Sign-off times them as clock gating checks in
its slack check, which passed.

Own checks
----------

From the release call (build/checks/LEVEL/summary.txt):

.. code-block:: text

   clamps       PASS  74 outputs of u_tx, each through its own AND2 clamp outside the partition
   ir_total     PASS  worst VSS 1.131% at 1.25 times the workload's power, both levels added (limit 3%)
   utilization  PASS  placed: 52.3% of the L (limit 54%), of which the partition holds 3641 um2; final: 55.0% of the L
   slvt         PASS  SLVT 0.52% of 45660 cells over both levels (scm 0.59%, scm_tx 0.43%, limit 32%)
   flat_timing  PASS  worst setup 9.1 ps (tx_on SS), worst hold 1.0 ps (tx_on FF), every mode at SS and FF
   clock_slew   PASS  worst 70.5 ps (tx_on SS) in 9 of 9 runs, limit 85 ps
   vddtx_cut    PASS  3685 flops monitored (512 joined late), bypass coefficients 2912 in cut 1 and
                      3072 in cut 2, 1024 after return 1, 83 after return 2

The worst clock network pin, 70.5 ps at SS, is a leaf buffer input on the H-tree net
clknet_4_7_0_clk, as in release 1.0. Its wire sets the slew, so it reads 66.6 ps at TT there
(plan, "Clock slew limit").

``make scan-sim`` on the release build: ``scan_tb: PASS, 8 chains shifted for 1103 cycles``.
``scripts/xprop.sh`` on the RTL of 0f61af3: ``XPROP PASS: 3000 cycles, no control output
unknown``.

Hand-off
--------

``make handoff-check`` on the release build, at the record commit 2d280f3 (the manifest's
commit line): 34 files, every view read back, the hand-off SDCs' 195 port slacks equal to the
project SDC's (0.000 ps), and the top's Liberty views within 0.36 ps of the routed database
against the 2 ps tolerance (``check_views: PASS``). The views' clock tree attributes changed
in a way that was not explained (doc/integration.rst, "Clocks").

The landing script (.ci/run, scripts/ci.sh) passed 8 of 8 steps from a clean clone of 9526021
with an empty HOME, in about 13 minutes. Later commits change records only.

Not checked
-----------

- The SRAM views are typical only, so the SRAM power, the paths through the macros and the
  IR drop remain estimates. The clock pin energy of the views does not depend on slew, so
  the gates' slower edge does not change the figure.
- The tree-stage power estimate matched only 71% of the new netlist's pins by name.
- The enables' own slack figures above leave out the derate; sign-off's slack check includes
  them without printing them apart.
- No second fresh call was made at the record commit. The record commit changes only
  runs/signoff.csv, which no stage reads.
