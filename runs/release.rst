Release 1.0 (run R1)
====================

Release 1.0 is the build of commit 22c8893. It was made in a fresh clone with an empty build/
folder, on 8 threads pinned to eight cores, and judged by ``signoff run --release`` at both
levels, which compares every figure with the commit's runs/signoff.csv (the figures of F8 and
T3) and allows nothing on the pending list. The pending list of that commit is empty. The
record was renewed afterwards by ``--record`` runs of their own on the same build.

How the build was made
----------------------

The stages were made by five make calls in the same clone and build folder, at three
commits. Every stage hashes its inputs' content. Between fa3748f and 22c8893 the only stage
input that changed is the ECO script (6296dd4), which changed before either level's ECO ran;
22c8893 changed only the pending list and a generator. Each stage therefore ran once, from
the inputs of 22c8893.

.. list-table::
   :header-rows: 1

   * - call
     - commit
     - what ran
   * - ``make route-scm_tx``, ``make synth-scm``
     - fa3748f
     - the partition from synthesis to detailed route (03:58 to 04:15), the top's synthesis
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 6296dd4
     - the partition's ECO (no violation left after round 1), final layout and views; stopped
       during the partition's signoff run to start the release with ``--release`` instead
   * - ``make signoff SIGNOFF_FLAGS="--record --release"``
     - 22c8893
     - nothing: signoff refuses ``--record`` with ``--release`` (SIGNOFF ERROR, "CI and releases
       compare figures with the record; write it in a run of your own")
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - 22c8893
     - the partition's signoff run and own checks (PASS), the top from floorplan to global
       route; the top's detailed route was killed by the kernel for lack of memory (below)
   * - ``make final-scm`` then ``make signoff-scm SIGNOFF_FLAGS=--release``
     - 22c8893
     - the top from detailed route to its final layout, its signoff run and own checks

The first detailed route of the top was killed by the kernel's out-of-memory killer at
13 GB, while a validation run of the new ECO stage on the development build held three
OpenROAD sessions of 11 to 13 GB each. The ECO stage starts each later session from inside
the one before, which waited for it, so the sessions added up. The route was started again
with nothing else large running, and the stages were changed after the release (below).

The partition's stages were compared with those of F8 on the development build: the
synthesis netlist and the placed, stitched, tree, global-route and routed databases are equal
byte for byte, and the partition's signoff figures equal F8's record (a ``--record`` run on
the release build left runs/signoff.csv unchanged).

Sign-off
--------

``signoff run --release`` (signoff 1.6d) on the release build:

.. code-block:: text

   SIGNOFF PASS scm_tx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS scm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run found no lock copy beside the clone, so it compared nothing there (N/A).
A second ``--release`` run of the partition on the same build, with the lock copy in place
and the renewed record, gave SIGNOFF PASS with 28 checks, the lock included
(build/signoff_release_lock/scm_tx). The ``--record`` run of the partition on the same build
also compared the lock and passed, and it left runs/signoff.csv unchanged. The top's ``--record`` run on the same build (SIGNOFF PASS, 29
checks) renewed its rows: setup slack from T3's -3.7 ps to +11.3 ps, hold from +3.9 to
+3.5 ps, cell area 4,010.6 to 4,010.9 um2, the rest within rounding.

.. list-table::
   :header-rows: 1

   * - figure
     - scm_tx
     - scm
   * - setup slack, worst mode and corner
     - +5.0 ps
     - +11.3 ps (tx_on and tx_off at SS)
   * - hold slack
     - +4.0 ps
     - +3.5 ps (FF)
   * - clock latency, skew, port skew (SS)
     - 190 ps, 22.5 ps, 10.4 ps
     - 261 ps, 44.7 ps, 19.3 ps
   * - clock slew at register pins (TT)
     - 19.8 ps
     - 20.3 ps
   * - timed endpoints
     - 7,362
     - 25,538
   * - placed cells, cell area
     - 19,131, 2,673 um2
     - 26,527, 4,011 um2
   * - wire length, DRC beyond the stock markers
     - 85,877 um, 0
     - 161,557 um, 0
   * - power (workload, TT), static IR drop
     - 23.5 mW, 0.369%
     - 86.8 mW, 1.26%
   * - coverage, lines and branches
     - 98.6%, 99.0%
     - 99.1%, 99.0%
   * - mutants, all and control (the design's own bench)
     - 28 of 30, 19 of 20
     - 27 of 30, 14 of 20

The top's slack comes from the ECO's second round (runs/closure.rst, "ECO rounds after
T3"): the first round ended at -3.7 ps on the two receive-array endpoints exactly as T3 did,
and the second took them to +11.3 ps by swapping one NAND2x2 to SLVT and added 5 hold
buffers, rerouting 13 nets. The release's 9_eco.odb is equal byte for byte to that trial's
result and to the validation run on the development build.

Worst paths
-----------

Worst path of each check at SS and FF in tx_on, from the signoff run's reports
(build/signoff/LEVEL/timing/tx_on/CORNER). tx_off and scan_shift give the same worst setup
and hold paths at the top.

.. list-table::
   :header-rows: 1

   * - level, check, corner
     - slack
     - startpoint to endpoint
   * - scm, setup, SS
     - +11.3 ps
     - u_rx.u_array.right_element[0][33]_reg to g_column[1].u_mac.byte_product[1][67]_reg
   * - scm, hold, FF
     - +3.5 ps
     - u_gain_banks.u_tags.stage_tag[58]_reg to the corner-turn SRAM's addr_in[1]
   * - scm, hold, SS
     - +18.5 ps
     - u_rx_tags.stage_tag[4]_reg to u_rx.u_interpolator.slot[0]_reg
   * - scm, setup, FF
     - +303.3 ps
     - coef_ready to a clock gate's enable
   * - scm_tx, setup, SS
     - +5.0 ps
     - u_side.u_array.right_element[0][49]_reg to g_column[1].u_mac.byte_product[2][32]_reg
   * - scm_tx, hold, FF
     - +4.0 ps
     - u_side.u_array.out_word[11]_reg to g_column[0].u_mac.acc_real[30]_reg

The top's worst setup path, shortened (times in ns):

.. code-block:: text

   Startpoint: u_rx.u_array.right_element[0][33]_reg
   Endpoint: u_rx.u_array.g_column[1].u_mac.byte_product[1][67]_reg
        8   22.2677    0.0349    0.0418    0.1986 ^ clkbuf_4_3_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   19.2421    0.0390    0.0587    0.2573 ^ clkbuf_leaf_131_clk/Y (BUFx8_ASAP7_75t_L)
        7    4.6781    0.0128    0.0242    0.2815 ^ clock_gate_copy_6/GCLK (ICGx8DC_ASAP7_75t_L)
        1    1.1921    0.0289    0.0611    0.3428 v u_rx.u_array.right_element[0][33]_reg/QN
       53   54.6282    0.0950    0.0389    0.4400 v place2395/Y (BUFx6f_ASAP7_75t_L)
        2    1.2088    0.0181    0.0973    0.5373 v _39178_/Y (AND2x2_ASAP7_75t_L)
        ...
                                           1.1208   data arrival time
       16    8.8411    0.0187    0.0234    1.1712 ^ clock_gate_copy_183/GCLK (ICGx8DC_ASAP7_75t_L)
                                -0.0280    1.1441   clock uncertainty
                                 0.0189    1.1630   clock reconvergence pessimism
                                -0.0309    1.1322   library setup time
                                           0.0113   slack (MET)

The launch clock reaches its register at 282 ps and the capture clock at 231 ps (after the
period), 50 ps apart, and a BUFx6f drives 53 multiplier inputs: the same pattern as T3's
failing pair in the next column. It meets timing with 11.3 ps, and the pattern is listed as
a weakness in the README.

Own checks
----------

``make signoff-scm`` ran scripts/own_checks.sh after the signoff run (build/checks/scm):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clamps
     - PASS, 74 outputs of u_tx, each through its own AND2 clamp outside the partition,
       enabled from u_power.clamp_open_reg and the port scan_mode
   * - IR total
     - PASS, worst VSS 1.677% at 1.25 times the workload, both levels added (limit 3%)
   * - utilization
     - PASS, 52.2% of the L placed (limit 54%), 54.6% at the final layout (doc/plan.rst,
       "Floorplan": judged at placement)
   * - SLVT share
     - PASS, 0.34% of 45,658 cells over both levels (scm 0.45%, scm_tx 0.18%)
   * - VDD_TX cut
     - PASS in 1,067 s: 3,685 always-on flops monitored (512 joined at their first load), no
       unknown before, during or after either cut; 2,912 and 3,072 bypass coefficients during
       the cuts, 1,024 and 83 transmit coefficients after the returns
   * - flat timing
     - PASS, worst setup +5.0 ps (tx_on SS, inside the partition), worst hold +1.0 ps
       (scan_shift FF), every mode at SS and FF
   * - clock-pin slew
     - not applicable, no SDC sets ``set_max_transition -clock_path``

At the partition the SLVT share passes (0.18%) and utilization is judged at the top.

Scan
----

``make scan-sim`` on the release build's stitched databases: every one of the eight chains
(297 to 847 flops, chain 7 on ring_clk) shifted a pattern through in 1,103 cycles, ``scan_tb: PASS``.

Hand-off
--------

``make handoff-check`` on the release build gathered 34 files with their checksums
(build/handoff/MANIFEST.txt, commit 22c8893) and read them back (build/handoff/check):

.. code-block:: text

   Netlist, SPEF and self-contained SDC read in 9 sessions; 197 signal ports, each with a pin of
   the same direction in all nine Liberty views; 25 drivers without parasitics, none of them loaded.
   scm.lef: macro scm of 165 by 165 um, 200 pins (3 supplies), nothing in the notch above 99 um.
   scm.gds: top cell scm, 165 by 165 um, 200 pin labels, each on its LEF pin.
   tx_on SS: 195 port slacks, setup and hold, with scm_tx_on_SS.sdc against the project SDC and
   helper, largest difference 0.000 ps.
   tx_on FF: 195 port slacks, ..., largest difference 0.000 ps.
   check_views: PASS

In the comparison of the tx_on Liberty views with the routed database (278 port checks at
each of SS and FF, tolerance 2 ps) setup and hold agree to 0.01 ps and clock-to-output to
0.35 ps at SS and 0.37 ps at FF. Worst ports at SS:

.. code-block:: text

   interface      check            ports worst port           Liberty  database    diff  with OCV
   gain stream    setup               75 gain_addr[0]          -125.1    -125.1   -0.00    -107.0
   gain stream    hold                75 gain_addr[0]           165.5     165.5   -0.00     184.2
   gain stream    clock to output      1 gain_ready             486.9     487.3   -0.35     511.6
   coefficients   clock to output     76 coef_tap[4]            445.8     446.0   -0.26     468.3
   coefficients   setup                1 coef_ready              91.6      91.6   +0.00     114.9
   coefficients   hold                 1 coef_ready             166.0     166.0   -0.00     184.6
   register ring  setup                9 ring_in_data[0]        -15.8     -15.8   -0.00      -6.6
   register ring  hold                 9 ring_in_data[0]         47.0      47.0   -0.00      56.3

The pin and clock tables of doc/integration.rst were generated from these views.

Not run
-------

- No second build from an empty folder was made to repeat the release.
- The release build's stitched databases of both levels, and its top databases up to the ECO,
  are equal byte for byte to those of the development build (F8, T3).

After the release
-----------------

Commit 346a0c5 runs the sessions of the detailed route and ECO stages one after another
(flow/sessions.sh): a session that needs another writes its settings to next_session and
exits. Both levels were rebuilt with it on the development build from global route on (make
final-scm_tx, and make final-scm with the partition's views held). The routed, ECO and final
databases of both levels are equal byte for byte to the release's; the GDS files differ only
in their date records. The top's ECO ran its three sessions in turn, with a router peak of
15.1 GB, where the nested sessions had held 37 GB together. CI (.ci/run from a clean clone of
346a0c5, empty HOME) passed all 8 steps.

Single call from an empty build
-------------------------------

One ``make signoff SIGNOFF_FLAGS=--release`` call, from a fresh clone of 5553e2b with an
empty build/ folder (08:54 to 11:09 for both levels' stages and signoff runs), rebuilt both
levels and gave SIGNOFF PASS at scm_tx (28 checks, the lock included) and at scm (30 checks),
with the partition's own checks passing. Its partition final database, its top global-route,
ECO and final databases are equal byte for byte to the release's. The top's own checks (clamps, IR total, utilization, SLVT, flat timing, VDD_TX cut) passed at 11:31, so the call ended in PASS at both levels.
