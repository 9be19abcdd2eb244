Release 1.2, functional ECO (runs E1 and E2)
============================================

Release 1.2 adds the HELD_WORDS register at 0x008 and reads revision 0x02 in ID (interface,
"Held words"). It is made as a functional ECO on release 1.1's routed and repaired top, with
release 1.1's RTL, constraints and stages left as they are (doc/plan.rst, "Release 1.2 ECO").
The patches in eco/ are applied to a copy of the sources, the copy is synthesized, and the
stage patch-scm_eco brings the changed cones into release 1.1's 9_eco.odb. The existing repair
rounds (flow/eco.tcl) and final stage (flow/final.tcl) then run on the patched database in
build/scm_eco.

The single clean call (run E2)
------------------------------

Release 1.2 is the build of commit 652483c, made by one call in a fresh clone
(/var/cache/serandite-e2) whose build/ was an empty folder and which had no sibling folder
beside it:

.. code-block:: text

   make -j2 signoff CPUS=0-14 SIGNOFF_FLAGS=--record          00:25:45 to 02:48:01, exit 0

It ran every stage from synthesis: release 1.1's partition and top (synth to final, the
partition's views, the bumps), the patched sources and their synthesis, the ECO's patch
stage, its repair round and final stage, then sign-off and the own checks of the three
configurations:

.. code-block:: text

   SIGNOFF PASS scm_tx: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   signoff-scm_tx: SIGNOFF PASS, own checks PASS
   SIGNOFF PASS scm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   own checks scm: PASS (build/checks/scm/summary.txt)
   SIGNOFF PASS scm_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   own checks scm_eco: PASS (build/checks/scm_eco/summary.txt)

The lock check reads N/A in that call because the clone had no locked copy beside it to
compare with; --record writes the figures instead of comparing them. The record it wrote left
runs/signoff.csv unchanged at all three configurations, so the record commit stays ce0f18a.
``signoff run --release`` then ran on E2's build in the main checkout at 652483c, with the
locked copy beside it, each configuration with its own --out (build/signoff_release/NAME):

.. code-block:: text

   SIGNOFF PASS scm_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS scm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS scm_eco: 31 passed; not applicable: antenna, rebuilt, faults

The own checks of scm_eco in the same call:

.. code-block:: text

   clamps       PASS  74 outputs of u_tx, each through its own AND2 clamp outside the partition
   ir_total     PASS  worst VSS 1.131% at 1.25 times the workload's power, both levels added (limit 3%)
   utilization  PASS  placed: 52.3% of the L (limit 54%); final: 55.1% of the L
   slvt         PASS  SLVT 0.54% of 45773 cells over both levels (limit 32%)
   flat_timing  PASS  worst setup 10.6 ps (tx_on SS), worst hold 1.0 ps (tx_on FF), every mode at SS and FF
   clock_slew   PASS  worst 70.5 ps (tx_on SS) in 9 of 9 runs, limit 85 ps
   vddtx_cut    PASS  3703 flops monitored (512 joined late), bypass coefficients 2912 in cut 1
                      and 3072 in cut 2, 1024 after return 1, 83 after return 2

On E2's build, from the main checkout at 652483c (every stage reported up to date):

.. code-block:: text

   make scan-sim     chains 0 to 7 of release 1.1's top: 546, 545, 545, 847 x 4, 297; PASS
                     chains of the ECO's top: 546, 545, 545, 852, 852, 851, 851, 297; PASS, 1108 cycles
   make xprop-eco    XPROP PASS: 3000 cycles, no control output unknown
   make handoff-check   34 files; check_views: PASS, clock tree paths within 3.14 ps of the
                        flat netlist, Liberty arcs within 0.36 ps of the routed database; the
                        report equals E1's line for line, and scm.lef equals E1's

E2's sign-off figures equal E1's in every digit that the records carry (setup +10.6 ps,
hold +4.9 ps, latency 262.2 ps, skew 51.8 ps, port skew 25.8 ps, clock pin slew 22.0 ps, IR
0.80%, power 61.26 mW, 169 cells added, 56 removed, 2 resized, 0 moved, 11,579 nets rerouted).
The patch stage, now the reviewed one, printed the same matching, proofs, reuse attempts and
clock leaves as E1's (below), with one more line, the kept clocks that the review added
("3685 matched registers keep their clocks, 474 gate enables proved equal"). Its patch list,
scan order and chains equal E1's, its edits differ only by the checked creation procedures
(review V4), and the repair round's summary is the same line for line. The final DEFs of
scm_tx, scm and scm_eco equal E1's byte for byte, and the final SPEF of scm_eco equals E1's
apart from its date. The partition's databases equal E1's byte for byte; the top's differ in
bytes from placement on (4_place.odb), as RC5 found (below). scripts/eco_frozen.py on E2's final tops wrote a [frozen] table identical to the
committed signoff/scm_eco.frozen.toml. The figures of the sections below are E1's and hold for
E2 as they stand.

How the build was made
----------------------

Run E1 is ``make final-scm_eco`` with the ECO's flow files of commit 920a494, in the main
checkout's build folder. That folder held
release 1.1's databases of run R2 (a fresh build of 0f61af3), copied in, and every release 1.1
stage reported "up to date" against the present files, so their hashes equal R2's. The ECO's
layout stages ran from scratch, and its synthesis was up to date from an earlier call on the
same patched RTL:

.. code-block:: text

   make final-scm_eco CPUS=0-3,12-14
   sources eco: running          synth scm_eco: up to date (unchanged RTL patch)
   patch scm_eco: running        eco scm_eco: running        final scm_eco: running

An earlier trial (E0) ran the same patch stage before the start places were weighted, in a
scratch folder. Its patch database and the first patch of E1's own folder, made from the same
inputs, were equal byte for byte (8_route.odb, md5 8812bd1e), so the stage repeats exactly.
A sign-off run on E0 passed every check but the frozen table, whose except list was then
written by hand, and the record.

The patch
---------

.. code-block:: text

   function_eco: registers matched in 13 rounds, 3683 unchanged, 98 under other names
   function_eco: 4540 sinks that agree on the patterns proved by z3, 4524 equal
   function_eco: 18 sinks with a new function, 19 new registers and gates
   function_eco: attempt 11, 31 nets reused, 0 refused by z3
   function_eco: 149 cells added (19 registers and gates), 56 removed, 25 existing nets reused
   function_eco: chain 3 847 -> 852 flops    chain 4 847 -> 852 flops
   function_eco: chain 5 847 -> 851 flops    chain 6 847 -> 851 flops

.. list-table::
   :header-rows: 1

   * - item
     - E1
   * - registers with a new next state
     - response_data[15:0], response_done, error[3] (equal to eco/changes.txt)
   * - registers and gates added
     - input_new, word_held, held_count[15:0], one ICGx8DC
   * - cells added by the patch, removed, nets reused
     - 149, 56, 25
   * - legalization with every old cell locked
     - 149 cells, 175.6 um total and 17.8 um largest displacement
   * - nets routed by the patch
     - 271, no router violation after four passes (930, 227, 197, 29, 0)
   * - scan chains 3 to 6
     - 852, 852, 851, 851 flops (847 each in release 1.1)

The new clock pins are each on the leaf net of the nearest register that synthesis clocks
straight from clk, and the stage traced each net back to the clk port through buffers and no
gate:

.. code-block:: text

   u_gain_port.input_new_reg clocked from clock_leaf_copy_8_clock beside u_schedule.tx_issued_near_end_reg, root clk
   u_gain_port.word_held_reg clocked from clock_leaf_copy_1_clock beside u_schedule.rx_issued_half_reg, root clk
   u_regs.held_count[0]_reg clocked from clock_leaf_copy_12_clock beside u_rx.u_array.last_read_reg, root clk
   _41284_ clocked from clock_leaf_copy_13_clock beside u_rx.u_interpolator.reading_reg, root clk

Synthesis leaves held_count[0] ungated, since its next state toggles with every count, and
gates the other 15 bits with _41284_, placed as the ICGx8DC eco_gate_1.

.. image:: scm_eco.png

The layout of E1's final top: the patch's cells are red and the cells that the repair round
added orange. The counter, its gate and the read mux sit beside u_regs in the lower right arm,
input_new and word_held in the gain zone, and a few cells of the word_held cone between them.

Repair
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 after its repair (R2)
     - after the patch
     - after repair round 1
   * - setup WNS at SS
     - +9.1 ps
     - +3.6 ps
     - +10.6 ps
   * - hold WNS at FF, scan_enable free
     - +3.4 ps
     - -10.2 ps
     - +4.9 ps
   * - hold WNS at SS
     - +14.4 ps
     - -3.2 ps
     - +18.3 ps
   * - slew violations
     - 0
     - 16
     - 0
   * - clock pins over 60 ps
     - 0 (worst 54.7 ps)
     - 0 (worst 54.7 ps)
     - 0 (worst 55.1 ps)

The figures are the repair stage's own (reports/9_eco.summary of each build, extracted
parasitics, SS for setup and FF for hold). The round inserted 5 buffers in 3 nets for slew and 15 hold buffers, and resized
2 cells. Like every first round it routed the whole design again on its guides (27,221
nets), and it left no violation, so no second round ran. The frozen comparison against release
1.1's final top counts 169 cells added (149 by the patch, 20 by the repair), 56 removed and 2
resized, and no cell moved that was not resized (signoff/scm_eco.frozen.toml, generated by
scripts/eco_frozen.py).

Sign-off
--------

``make -j2 signoff SIGNOFF_FLAGS=--record CPUS=0-14`` ran sign-off and the own checks of the
three configurations on E1's build, and wrote the scm_eco rows of runs/signoff.csv (ce0f18a;
the rows of scm and scm_tx came out unchanged). Its scm_eco run failed the frozen check alone:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 86 s
           fail listed: 2 frozen.except names that match no change: _26219_, place2337

Those are the two cells that the repair round resized in place, which sign-off does not count
as changes. scripts/eco_frozen.py now lists a resized cell only if it moved, and ``--only
frozen`` then passed. ``signoff run --release`` was run afterwards at all three
configurations, each with its own output folder (build/signoff_release), at commit ce0f18a:

.. code-block:: text

   SIGNOFF PASS scm_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS scm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS scm_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure (SS for setup, FF for hold)
     - scm, release 1.1
     - scm_eco, release 1.2
   * - setup, hold
     - +9.1 ps, +3.4 ps
     - +10.6 ps, +4.9 ps
   * - clock latency, skew, port skew
     - 262.2 ps, 46.8 ps, 25.7 ps
     - 262.2 ps, 51.8 ps, 25.8 ps
   * - clock pin slew at TT
     - 22.1 ps
     - 22.0 ps
   * - static IR drop of the level
     - 0.80%
     - 0.80%
   * - power at the workload (TT)
     - 61.2 mW
     - 61.26 mW (goal 73.8 mW)
   * - cells added, removed, resized, moved
     -
     - 169, 56, 2, 0 (goals: at most 304 added, no move beyond the resized)
   * - nets rerouted
     -
     - 11,579

The skew grows by 5 ps because held_count, behind its own gate on an existing leaf, is now the
latest clk sink (297 ps at SS in tx_off against 290.6 ps in release 1.1). Equivalence with the
patched synthesis passed in full (scan_enable and scan_mode at 0), and the RTL comparison
passed with 540 of 12,109 points on random cycles, the multipliers' byte products, as in
release 1.1. The gate simulation ran the patched bench on the ECO's netlist (24 of 24).

The own checks of scm_eco, from the same make call:

.. code-block:: text

   clamps       PASS   74 outputs of u_tx, each through its own AND2 clamp outside the partition
   utilization  PASS   placed: 52.3% of the L (limit 54%); final: 55.1% of the L
   slvt         PASS   SLVT 0.54% of 45773 cells over both levels (limit 32%)
   flat_timing  PASS   worst setup 10.6 ps (tx_on SS), worst hold 1.0 ps (tx_on FF)
   clock_slew   PASS   worst 70.5 ps (tx_on SS) in 9 of 9 runs, limit 85 ps
   ir_total     FAIL   the report for scm is named scm_eco

ir_total read the top's report under the name scm only. It now takes the configuration's name
(--top-name), and on the same reports gives "PASS, worst VSS 1.131% at 1.25 times the
workload's power, both levels added". The VDD_TX cut passed on the ECO's routed netlists
("3703 flops monitored (512 joined late), bypass coefficients 2912 in cut 1 and 3072 in cut 2,
1024 after return 1, 83 after return 2").

That make call still ended in FAIL at scm and scm_eco, for a fault of the run itself:
scripts/own_checks.sh was edited for the ir_total change while both levels' own checks were
running, and bash, which reads a script as it runs it, stopped at the end of both with
"line 202: syntax error near unexpected token `fi'". Every check line of scm had passed. Both
levels' own checks were therefore run again on their own, unchanged builds, at the fixed
script (scripts/own_checks.sh scm_eco and scm, 22:34 to 23:00):

.. code-block:: text

   own checks scm_eco: PASS (clamps, ir_total 1.131%, utilization 52.3% / 55.1%, slvt 0.54%,
                             flat_timing +10.6 / +1.0 ps, clock_slew 70.5 ps, vddtx_cut 3703 flops)
   own checks scm: PASS (the same as release 1.1's R2 figures, vddtx_cut 3685 flops)

``make scan-sim`` on the ECO's final netlist shifted all eight chains with the new lengths:

.. code-block:: text

   chain 3: 852 flops, not inverted, as expected
   chain 4: 852 flops, not inverted, as expected
   chain 5: 851 flops, inverted, as expected
   chain 6: 851 flops, inverted, as expected
   scan_tb: PASS, 8 chains shifted for 1108 cycles

``make xprop-eco`` (four-state reset check of the patched RTL) gave "XPROP PASS: 3000 cycles, no
control output unknown". ``make handoff-check`` on views from the ECO's database passed: the
clock tree paths lie within 3.14 ps of the flat netlist, the Liberty arcs within 0.36 ps of the
routed database, and scm.lef is identical to release 1.1's.

Clock tree paths of the views
-----------------------------

In release 1.1's top views the clk pin's max_clock_tree_path lay below its minimum at SS and
TT in tx_on and scan_shift. Reproduced in a session of its own on release 1.1's routed top
(tx_on, SS, no derates):

.. code-block:: text

   report_clock_latency -include_internal_latency
     230.353         network latency u_rx.u_array.g_column[1].u_mac.byte_product[0][48]_reg/CLK
              94.591 network latency u_tx/clk
       0.000 204.133 internal clock latency
     230.353 298.724 latency

write_timing_model finds the partition's registers as the latest sinks by the pin's arrival
plus the partition view's own insertion (94.6 + 204.1 ps), but writes only the pin's arrival,
94.6 ps. At FF the partition comes to 180.5 ps, just under the top's latest flop (181.0 ps),
so the figures there were right by chance, and in release 1.0 the same fault had hit the
minimum. flow/handoff.tcl now writes both groups from the database's arrivals, and
scripts/check_views.py fails on a missing group, a minimum above the maximum, or a figure more
than 5 ps from the flat netlist. On release 1.1's views (R2) it fails:

.. code-block:: text

   FAIL scm_tx_on_SS.lib: clk min_clock_tree_path 230.4 ps above max_clock_tree_path 94.6 ps (rise)
   FAIL scm_tx_on_SS.lib: clk max_clock_tree_path rise 94.6 ps, flat netlist 301.9 ps at u_tx/u_side.u_array.last_read_reg/CLK
   check_views: FAIL, 16 findings

and on release 1.2's views it passes, with the largest difference 3.14 ps (tx_on SS, clk max
rise), which is the partition view's ideal edge at its pin.

Found on the way
----------------

- Register names are not stable. The patched synthesis named 80 registers of the ring node's
  split delay line differently (u_ring_node.line_data[0][16]_reg for release 1.1's
  line_data[1][0]_reg, with some old names reused for other bits). Matching by name took
  shifted bits for changed registers. The stage now takes a name only as a first guess and
  matches each register by its next state on the patterns, in rounds (98 matched under other
  names).
- Random register states missed ERROR[3]. Its next state differs only for an access to 0x008
  outside reset with the bit clear. With every source at one rate per block the response data
  bits were found and ERROR[3] was not, and with each source at its own rate the reverse. The
  stage now proves every sink that agrees on the patterns with z3; 16 of 4,540 differed.
- Reused nets can be false. Of the first 34 nets taken from the database by equal patterns, z3
  refused 8. A refused reuse now takes the next candidate, and after three refusals the gate
  is copied.
- Start places. With every neighbour at equal weight, the counter's logic followed word_held
  and was legalized along the partition's top and right edges (E0). New flops' outputs now
  count a fifth for the gates they drive.

After E1 the stage was reviewed (doc/design_review.rst, "Release 1.2 ECO stage review") and
its checks tightened: kept registers must keep their clocks (3,685 did, 474 gate enables
proved equal), inverted aliases get an inverter, new names skip every name in the database,
dropped macros stop the stage. The planner of the tightened stage, run on E1's inputs, gave
the same patch list, chains and edits as E1's, apart from the two creation procedures in
edits.tcl, so E1's database stands for the stage as committed, whose hash now differs from the
one E1 ran under.

A fresh rebuild up to the patch
-------------------------------

To check that E1 stands for a build from an empty folder, a fresh clone of 9094492 ran ``make
final-scm_eco CPUS=0-7`` from an empty build/ (call RC5, 23:01 on). By 00:14 it had rebuilt
both levels of release 1.1 and reached the ECO's patch stage:

- The partition's routed, repaired and final databases and its timing views equal R2's byte
  for byte (its GDS differs only in KLayout's date).
- The top's databases differ from R2's in bytes from placement on, but every cell, place,
  orientation and connection of the placed top is the same in the same order, the stage
  reports of global route and of the repair round are identical, and the repaired top's SPEF
  equals R2's apart from its date line.
- The patch stage exported the same database netlist as E1's and wrote the same edits, patch
  list and scan order, byte for byte.

The call was stopped with the session at the patch stage's routing, so it is not the single
clean call; E2 (above) is.

E1 was not a single ``make signoff`` from an empty build/, since release 1.1's databases were
copied from R2's fresh build rather than built in its folder. E2 (above) is that call.
