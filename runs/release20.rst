Release 2.0, the 1.2 GHz speed grade (run C2)
=============================================

Release 2.0 runs release 1.2's function with clk at 833 ps (1.2 GHz) in tx_on and tx_off at
both levels, at SS with 5% OCV, 28 ps of setup and 8 ps of hold uncertainty, and hold also at
FF. Release 1.2's patches are folded into rtl/ and model/, and both levels are built again from
synthesis. The plan, the path classes of release 1.2 at 833 ps and the levers are in
doc/plan.rst, "Release 2.0 speed grade", and the review of that plan in doc/design_review.rst,
"Release 2.0 review".

Release 1.2's flow closed both levels in its first run at 833 ps (run A0, in the working build
folder, from the files that became 1a44bac), with no change to the clock tree or the RTL.
repair_timing's Vt swap and sizing after the tree and after global route were enough, as the
timer trial on release 1.2 had predicted (doc/plan.rst, "Levers"). No second or third attempt
at timing was needed, and no RTL change was made. A0's top, however, had one data net with 36
loads (below), so the ECO stage was extended (5c80ee5) and the release was built again.

How the build was made
----------------------

Release 2.0 is the build of commit 5c80ee5, made by one call in a fresh clone whose build/ was
an empty folder, with the locked limits beside it, on 8 threads pinned to cores 0 to 7:

.. code-block:: text

   make -j2 signoff CPUS=0-7 SIGNOFF_FLAGS=--record          05:56:28 to 08:25:00, exit 0
   SIGNOFF PASS scm_tx: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   signoff-scm_tx: SIGNOFF PASS, own checks PASS
   SIGNOFF PASS scm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks scm: PASS (build/checks/scm/summary.txt)
   signoff-scm: SIGNOFF PASS, own checks PASS

The lock check passed in that call (0 of 52 locked files missing or changed). --record wrote
the figures to runs/signoff.csv instead of comparing them, and the renewed file is the record
commit (ce10260). ``signoff run --release`` then ran at both levels on C2's build, from a clean
clone of ce10260 with the locked limits beside it and build/ a link to C2's build, each level
with its own --out (build/signoff_release/LEVEL):

.. code-block:: text

   SIGNOFF PASS scm_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS scm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks of the top in the same call:

.. code-block:: text

   fanout       PASS  28493 data nets, the widest with 32 loads (limit 32)
   clamps       PASS  74 outputs of u_tx, each through its own AND2 clamp outside the partition
   ir_total     PASS  worst VSS 1.286% at 1.25 times the workload's power, both levels added (limit 3%)
   utilization  PASS  placed: 53.6% of the L (limit 54%), of which the partition holds 3763 um2; final: 56.4%
   slvt         PASS  SLVT 4.77% of 49587 cells over both levels (scm 5.02%, scm_tx 4.44%, limit 32%)
   flat_timing  PASS  worst setup 1.9 ps (tx_on SS), worst hold 2.0 ps (scan_shift FF), every mode at SS and FF
   clock_slew   PASS  worst 70.5 ps (tx_on SS) in 9 of 9 runs, limit 85 ps
   vddtx_cut    PASS  3703 flops monitored (512 joined late), bypass coefficients 2912 in cut 1
                      and 3072 in cut 2, 1024 after return 1, 83 after return 2

The partition's own checks: fanout PASS (20814 data nets, the widest with 32 loads) and slvt
PASS (4.44%).

On C2's build (handoff-check in C2's clone at 5c80ee5, scan-sim in the clone of ce10260, every
stage reported up to date):

.. code-block:: text

   make handoff-check   34 files; check_views: PASS, clock tree paths of clk and ring_clk in
                        9 views within 2.41 ps of the flat netlist, port slacks of the
                        self-contained SDCs equal to the project SDC's
   make scan-sim        stitched databases and final netlists of both levels: chains 0 to 7
                        of 546, 545, 545, 852, 852, 851, 851 and 297 flops shifted for 1108
                        cycles, PASS both times

An earlier call, C1 at 484f903, was stopped by hand in the top's detailed route once the
fanout fault below was found. Its partition had passed sign-off and its own checks, and the
partition's final DEF equals A0's and C2's byte for byte.

A0's figures differ from C2's only at the top's ECO. A0 reached +9.4 ps after its ECO round
with fanout_net_8 at 36 loads. C2's ECO moved the 5 loads farthest from fanout_buffer_8 behind
eco_fanout_buffer_0, a BUFx12, and ended at +1.9 ps, with the worst path through that buffer
(65 ps).

Closure by stage
----------------

Setup at SS in tx_on from each stage's summary, with the clock ideal before the tree, and the
endpoints under 30 ps sorted into the plan's classes by scripts/path_classes.py from
scripts/stage_endpoints.tcl (the level's own SDC, so the partition's ports carry its budgets).
Global route is given by its summary only.

.. list-table::
   :header-rows: 1

   * - stage
     - scm_tx
     - scm
   * - placement (4_place)
     - -2.8 ps, 3,763 um2: MAC 116 under 30 ps at -0.0, interpolators 10 at -2.8
     - -2.7 ps, 15,030 um2, 53.6% of the L with the partition: MAC 81 under 30 ps at -2.7,
       interpolators 11 at +6.9
   * - scan stitching (5_scan)
     - -34.5 ps, 45 violating (MAC 43 at -34.5, interpolators 2 at -7.5)
     - -120.3 ps, 83 violating (MAC 82 at -120.3, interpolators 1 at -1.8)
   * - clock tree, built
     - -88.5 ps
     - -141.3 ps
   * - clock tree, repaired (6_cts)
     - -7.4 ps after hold repair: hold class 23 under 30 ps at -8.8, MAC 177 at +4.6,
       interpolators 16 at +4.9
     - +4.4 ps after hold repair: MAC 159 under 30 ps at +4.4, hold class 37 at +7.3,
       interpolators 34 at +5.7
   * - global route, before and after repair
     - -81.5, then -8.5 ps (hold input to the root store's gate enable)
     - -30.9, then +1.2 ps
   * - detailed route (8_route)
     - +5.8 ps: MAC 112 under 30 ps at +5.8, hold class 8 at +11.5, interpolators 6 at
       +28.5; hold +3.2 ps at FF
     - +11.2 ps: MAC 93 under 30 ps at +11.2, interpolators 19 at +19.7; hold -0.9 ps at FF
       on one endpoint
   * - ECO (9_eco)
     - nothing to fix
     - round 1 with the fanout cut (C2): +1.9 ps, hold +4.3 ps at FF; without it (A0): +9.4
       ps, hold +4.1 ps

The repairs swapped Vt far more often than they sized.

.. list-table::
   :header-rows: 1

   * - stage
     - scm_tx resized (Vt, up), buffers, hold buffers
     - scm resized (Vt, up), buffers, hold buffers
   * - placement
     - 310 (261, 49), 0, 0
     - 1,052 (888, 164), 0, 0
   * - clock tree
     - 278 (231, 47), 76, 370
     - 247 (206, 41), 89, 692
   * - global route
     - 541 (418, 123), 112, 8
     - 404 (325, 79), 73, 75

Worst paths
-----------

runs/release20_paths.txt holds the worst setup path of each level in flat timing at SS, before
(release 1.2 at 833 ps) and after. In short:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.2 at 833 ps
     - release 2.0
   * - scm_tx
     - -92.1 ps, right_element[0][35] to g_column[1].u_mac.byte_product[2][65]
     - +5.8 ps, left_element[0][9] to g_column[1].u_mac.byte_product[1][12]
   * - scm
     - -97.4 ps, u_rx.u_array.left_element[0][23] to g_column[1].u_mac.byte_product[2][16]
     - +1.9 ps, u_rx.u_array.right_element[0][33] to g_column[1].u_mac.byte_product[0][66]

The top's worst path now runs from the operand register through rebuffer6831, place6045,
fanout_buffer_8 and the ECO's eco_fanout_buffer_0 (175 ps from QN to the multiplier, 65 ps of
it in the new buffer) and a multiplier whose carry-save tree is mostly LVT. In A0, before the
fanout cut, the worst top path had +9.4 ps, with 149 ps of fan-out against release 1.2's 228 ps.
The launch register is still clocked about 35 ps after the capture register at SS.

Clock trees
-----------

From scripts/tree_report.sh on the final databases and SPEF, at SS unless named:

.. list-table::
   :header-rows: 1

   * - tree
     - release 1.2 (E2)
     - release 2.0
   * - clk, scm_tx registers
     - mean 190.4 ps, skew 24.6 ps (FF 114.7 ps, 18.7 ps)
     - mean 191.9 ps, skew 24.9 ps (FF 115.3 ps, 13.8 ps)
   * - clk, scm registers
     - mean 262.2 ps, skew 51.8 ps (FF 161.8 ps, 33.6 ps)
     - mean 260.9 ps, skew 42.6 ps (FF 161.2 ps, 30.6 ps)
   * - ring_clk, scm registers
     - mean 126.3 ps, skew 23.7 ps
     - mean 125.5 ps, skew 23.2 ps
   * - clock buffers (delay buffers), clock gates
     - scm_tx 74 (5), 165; scm 310 (83), 475
     - scm_tx 80 (11), 162; scm 341 (105), 470
   * - hold buffers
     - scm_tx 462, scm 872
     - scm_tx 378, scm 805

The worst clock network pin is 70.5 ps at SS (u_corner_turn.g_half[0].u_half.u_clock_gate.u_icg/GCLK,
the gate that drives the corner-turn SRAM's clock pin) and 56.3 ps at TT (clkbuf_leaf_27_clk/A on
the H-tree net clknet_4_4_0_clk), so every clock network pin now meets 60 ps at TT. The H-tree net
clknet_4_7_0_clk of release 1.2, whose wire set 70.5 ps at SS, is rebuilt with the tree and no
longer sets the worst pin. It cost no slack at 833 ps: setup and hold are met in every mode.

What was not run
----------------

- The SRAM views are typical only, so the paths through the memories, power and IR drop rest on
  the same estimates as in release 1.2 (doc/integration.rst, "Estimates").
- The bench runs at COLUMNS = 2 only, as before.
- Review S6 proposed a cycle-by-cycle trace of coef_valid, gain_ready and HELD_WORDS against
  release 1.2's RTL for any retiming. No RTL changed, so it was not built.
- The useful-skew lever (review S2) was not tried in the flow or with extracted parasitics.
- Flat timing reads only the clock network slew at TT, and times setup and hold at SS and FF.
- A0's own checks of the top ran to the end of vddtx_cut (PASS), but the script then stopped on
  a shell syntax error, because scripts/own_checks.sh was edited during the run to add the fanout
  check. A0 is not the release; C2 ran every own check whole.
- Releases 1.0 to 1.2 were not rebuilt in this work.
