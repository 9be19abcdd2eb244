Closure after the first full pass
=================================

The second whole run of the top (T2, RTL ade28ac) failed slack, clocks and electrical, and
two own checks (VDD_TX cut, flat timing). This record follows the closure runs by class. Run
ids continue the run table (runs/README.rst): F6 to F8 for the partition, T3 for the top.

Class 1: the clock tree
-----------------------

T2's tree was the builder's own. It put four or five H-tree levels behind every clock gate,
since a gate from synthesis clocks up to 535 registers over a whole array, and it balanced
the gated branches coarsely against the partition's 330 ps insertion. The top's registers
sat at 534 ps at SS with 171 ps of skew, and hold repair needed 6,662 buffers with the cap
raised to 40%.

The new tree is described in doc/plan.rst ("Clock tree"). The gates are copied to groups of
16 registers and placed among them, the builder sees only the root nets, registers outside
gates get leaf groups of their own, every clock pin gets a buffer, the SRAM taps aim 20 ps
ahead of the mean, and a balance step delays early groups and aligns the partition with the
top from the partition's routed latency. It was judged at the tree stage on T2's stitched
databases before any routed run (placement parasitics, SS mean and skew of all registers):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - scm_tx mean, skew, hold buffers
     - scm mean, skew, hold buffers
     - what it showed
   * - T2
     - builder's tree
     - 303 ps, not recorded
     - 557 ps, 171 ps, 6,662
     - hold repair stopped at the 20% cap
   * - 1
     - gates copied (24 registers, no span limit), root nets only
     - 201 ps, 66 ps, 1,087 (15 ps margin)
     - not run
     - the builder clustered four gates over 84 um, 29 gate clock pins at 60 to 72 ps
   * - 2
     - three gates a leaf within 20 um, balance step, 5 ps hold margin
     - 197 ps, 30 ps, 754
     - 351 ps, 48 ps, 1,137 (old partition view)
     - 105 ps of slew at registers outside gates, behind an H-tree buffer 50 um away
   * - 3
     - groups of 16 within 20 um, leaf groups for registers outside gates, pin buffers,
       SRAM taps 20 ps ahead
     - 204 ps, 23 ps, 355
     - 281 ps, 37 ps, 621
     - a leaf copy fed from the nearest driver of any clock moved 19 registers to ring_clk;
       the stage now fails on a register that changes clock port, seen on that copy

Trial 3 at the top was made on T2's netlist. On the new RTL's netlist a leaf net that took
five leaf copies ran 40 ps late (skew 69 ps at SS); each feed net now takes one copy, which
gave 282 ps and 36 ps. Feeding late drivers one level up instead loaded the H-tree's nets
(a BUFx12 with 61 fF and 75 ps of slew) and was dropped.

F6, the partition's first routed run with the new tree, failed sign-off on its netlist:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 4 s
           error run: yosys exited with 1: .../layout/final.v:72666: ERROR: Cannot add cell
           `\clock_delay_0' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 40 s
           fail SS: 277 of 19426 loaded nets have no or partial parasitics (unrouted or open?):
           clock_gate_copy_0, clock_gate_copy_1, ...

The stage named each new net after its new cell, which a Verilog netlist cannot hold. The
same fault failed gatesim, equiv, structure, crossings, power and ir. Its timing passed
(setup +7.1 ps, hold +4.3 ps, clocks 10 of 10). New nets now take a suffix (18dd3e1).

F7 repeated F6 with the names fixed and the tree stage made repeatable (groups had tie-broken
on object handles, so two runs of the top gave 322 and 315 gate copies). Its ECO left one
multiplier path at -0.5 ps after the final reroute, against a setup margin of 2 ps in the
repair; the margin is now 5 ps (967fa42). F8 is the partition routed with that margin, and
``signoff run signoff/scm_tx.toml --record`` followed by ``scripts/own_checks.sh scm_tx`` (the
two halves of ``make signoff-scm_tx``) gave SIGNOFF PASS with 27 checks and every own check
passed. The detailed-route and ECO stages changed after F8 (8b2cf53 and the ECO commit after
it), only in the path taken when the router leaves a marker, which the partition's routes never
do (0 markers in both), so F8 stands for the committed flow; the stages' hashes changed, and
make will route the partition again.

.. list-table::
   :header-rows: 1

   * - figure (partition)
     - F5 (old tree)
     - F8 (new tree)
   * - clock latency at SS, mean of the registers
     - 303 ps at the tree stage
     - 190 ps
   * - clock skew at SS (sign-off)
     - not recorded
     - 22.5 ps
   * - port skew (sign-off)
     - 35 ps
     - 10.4 ps
   * - clock pin slew at TT (sign-off)
     - 20.8 ps
     - 19.8 ps
   * - hold buffers (routed)
     - not recorded
     - 408 (353 from the tree stage)
   * - setup, SS
     - +19.4 ps
     - +5.0 ps
   * - hold, FF
     - +8.7 ps
     - +4.0 ps
   * - static drop VDD_TX / VSS
     - 0.337% / 0.369%
     - 0.369% (worst rail)
   * - power
     - 25.1 mW
     - 23.5 mW

The routed partition's registers sit at 190 ps at SS (115 ps at FF), and its SRAM taps 22 to
31 ps ahead of them (aim 20 ps). Its tree has 78 buffers, six of them delay buffers, and 155
clock gates.

T3: the top with the new tree
-----------------------------

T3 is the top at RTL 4e74a63, built through make (flow at d4158d0) against the partition's
views. Those came from F7, and F8 wrote the same files byte for byte (the top's floorplan
hash, which covers them, still matches), so T3 stands on F8. Its routed tree, from
scripts/tree_report.sh on the final database with its own extraction, and T2's for
comparison:

.. list-table::
   :header-rows: 1

   * - figure (top)
     - T2 (builder's tree)
     - T3 (new tree)
   * - mean clock arrival at the top's registers, SS
     - 534 ps
     - 261 ps
   * - skew over all the top's registers, SS / FF
     - 171 ps / not recorded
     - 44.7 ps / 33.9 ps
   * - ring_clk mean and skew, SS
     - 130 ps / not recorded
     - 126 ps / 30.4 ps
   * - partition clock pin, SS
     - not recorded
     - 77 ps (its registers 190 ps below it)
   * - SRAM clock pins, SS
     - one tap 42 ps ahead of its leaf
     - 233 to 251 ps (10 to 28 ps ahead of the mean)
   * - hold buffers, top and partition
     - 6,662 at the tree stage alone, cap raised to 40%
     - 984 and 408 (1,392), default cap
   * - clock buffers and gates
     - not recorded
     - 258 buffers (38 of them delay buffers), 394 gates

The tree stage's report (build/scm/reports/6_cts.tree) gave 283 ps and 46 ps with placement
parasitics, and the partition's pin was fed through one delay buffer to lead the top's mean by
its 184.7 ps.

Detailed route left one marker on net _01404_, an M2 wire 13 nm from the notch's obstruction
at (99.0, 151.8). A second pass in the same session put the wire back in the same place; a
new session on the routed database with that net's wire removed cleared it (8b2cf53). The
ECO's full reroute put it back once more, and the ECO now ends the same way (d4158d0).

T3's ``signoff run signoff/scm.toml --record`` gave SIGNOFF FAIL with 28 checks passed and
slack alone failing:

.. code-block:: text

   FAIL  slack        52 of 54 items passed, 86 s
           fail setup/tx_on/SS: -0.003693 ns (at least 0), u_rx.u_array.right_element[0][1]_reg/QN
           to u_rx.u_array.g_column[0].u_mac.byte_product[1][66]_reg/D; 2 of 8511 endpoints miss,
           by 0.007137 ns in all
   PASS  clocks       24 of 24 items passed, 198 s
   PASS  electrical   19 of 19 items passed, 85 s

The launching register sits behind a leaf that runs 25 ps after the mean (the path's launch
clock reaches it at 287 ps, its capture at 239 ps), and its output drives a BUFx6f with 56
multiplier inputs (58 fF, 98 ps of slew). The routed top had +13.0 ps before the ECO; the
ECO's hold repair and full reroute ended at -3.7 ps. The two endpoints are listed in
signoff/pending. The fix, ECO rounds, follows below.

ECO rounds after T3
~~~~~~~~~~~~~~~~~~~

Neither endpoint was touched by the ECO's repair: the path lost 16.7 ps to the full reroute
alone (its NAND2x2 behind the 56-load net went from 101.8 to 114.8 ps, with the other stages
a few picoseconds each). A larger setup margin would have had to cover that whole loss on
every path of the top. Instead the ECO stage (flow/eco.tcl, 6296dd4) now checks its own
extracted result: a round that leaves a violation starts another round in a new session, up
to three, and the stage fails if the third still leaves one. Rounds after the first reroute
only the nets whose pins the patch changed, so the rest of the routing keeps its timing. The
first round keeps its full reroute, since routing only the touched nets there once left other
nets broken.

Trial on T3's ECO result (build/eco2, a copy of 9_eco.odb, one session with ECO_ROUND=2, 10
minutes on 8 threads; from the stage's report build/eco2/reports/9_eco.summary):

.. list-table::
   :header-rows: 1

   * - figure
     - after round 1 (T3)
     - after round 2
   * - setup WNS, SS
     - -3.7 ps (TNS -7.1 ps)
     - +11.3 ps (TNS 0)
   * - hold WNS, FF / SS
     - +1.4 / +18.5 ps
     - +3.5 / +18.5 ps
   * - cells new or resized
     - 76
     - 6: the NAND2x2 behind the 56-load net swapped to SLVT, and 5 BUFx2 hold buffers
       (compared instance by instance with T3's database); one pin swap
   * - nets routed again
     - all
     - 13 (router markers 55, 28, 27, then 0 in the fourth iteration)
   * - worst untouched path (right_element[0][33] to byte_product[1][67])
     - +11.33 ps
     - +11.33 ps

The stage is deterministic at a fixed thread count, and the release build (runs/release.rst)
repeats T3 up to the end of the first round, so the trial is that build's second round.

Class 2: hold at the SRAMs
--------------------------

T2 failed hold by 2.1 ps at the corner-turn SRAM's addr_in[3], behind a tap that was fed from
the nearest ungated leaf. The SRAM taps now aim 20 ps ahead of the registers' mean, from the
net ahead of the nearest last-level driver (doc/plan.rst, "Clock tree"). In T3 the twelve SRAM
clock pins sit 10 to 28 ps ahead of the mean at SS, and hold passes in every mode and corner
(worst +3.9 ps at FF). Setup out of the SRAMs is not among the failing paths; the two setup
misses are register to register.

Class 3: scan_enable and scan_mode
----------------------------------

The tree stage now builds a buffer tree below each of the two ports' buffers: leaves of up to
16 pins, then branches of up to 8 buffers, each group within a 60 um span. At the top
scan_enable drives 4,081 pins through 321 buffers in five levels, and the partition's 1,781
pins through 130. T2's two SE pins at 336 ps are gone: electrical passes at both levels (19 of
19 at the top).

Class 4: the VDD_TX cut after power-up
--------------------------------------

The clamp register took the partition's first words after a power-up, computed from a working
copy half that the simulation still held unknown, because the top issued steps to the
partition in bypass taps too. The top now raises the partition's step valid only for transmit
taps (4e74a63, doc/plan.rst "RTL freeze"). The bench, coverage and mutants were rerun at both
levels (runs/function.rst). The simulation itself was extended: it cuts twice (in mid-tap and
9 cycles after a sweep boundary), powers up after each, and monitors every always-on flop from
its first known value, the 512 flops of the bypass line included.

Class 5: flat timing
--------------------

The flat run now takes the top's own reference register, found on the top alone, so that the
port budgets mean the same in both runs (doc/plan.rst, "Clock tree", port reference), and it
counts every violating endpoint by mode, corner and group. On T2's databases the coef_ready
hold path went from -7.7 ps to +7.2 ps. On T3 and F8 the flat run fails only on the top's two
setup endpoints (-3.7 ps); hold passes everywhere, the worst +1.0 ps at scan_shift FF. In
scan_shift the reference comes from 106 registers only, because an OpenSTA session with
scan_enable held passes no clock through the gates (review finding C10).

Machine time
------------

The top's stages before its GDS now hash the partition's views by content (LEF, the six
Liberty views and their latency files). F8 rewrote the partition's database, but its views
came out byte for byte as F7's, and the top's floorplan hash still matched, so the top was not
rebuilt. The tree was judged at the tree stage and at global route before every routed run.
Three full routes were lost to faults found only later (the cell-named nets of F6, the
partition's -0.5 ps ECO path of F7, and the marker at the notch edge, which cost the top two
detailed routes and one ECO).

Own checks on T3
----------------

scripts/own_checks.sh ran in two parts beside the signoff run (``ONLY=vddtx_cut,clamps,slvt,
utilization`` into build/checks_early while signoff ran, ``ONLY=ir_total,flat_timing`` into
build/checks_late after it), so each part's own verdict reads FAIL for the checks it left out.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clamps
     - PASS, 74 outputs of u_tx, each through its own AND2 clamp outside the partition
   * - IR total
     - PASS, worst VSS 1.677% at 1.25 times the workload, both levels added (limit 3%)
   * - utilization
     - PASS, 52.2% of the L placed (limit 54%), 54.6% at the final layout
   * - SLVT share
     - PASS, 0.34% of 45,653 cells over both levels
   * - VDD_TX cut
     - PASS in 1,099 s: 3,685 always-on flops monitored (512 joined at their first load), no
       unknown before, during or after either cut; 2,912 and 3,072 bypass coefficients during
       the cuts, 1,024 and 83 transmit coefficients after the returns
   * - flat timing
     - FAIL, setup -3.7 ps on the top's two endpoints at tx_on and tx_off SS; hold passes
       (worst +1.0 ps, scan_shift FF)
   * - clock-pin slew
     - not applicable, no SDC sets ``set_max_transition -clock_path``

Result
------

The release build R1 (runs/release.rst, commit 22c8893, built from an empty folder) gives
SIGNOFF PASS with ``--release`` at scm_tx and at scm, and every own check passes at both
levels. Against T2:

.. list-table::
   :header-rows: 1

   * - figure
     - T2 (ade28ac)
     - R1 (22c8893)
   * - top verdict
     - SIGNOFF FAIL: slack, clocks, electrical
     - SIGNOFF PASS (--release)
   * - top setup / hold
     - failing
     - +11.3 ps / +3.5 ps
   * - top clock insertion and skew, SS
     - 534 ps, 171 ps
     - 261 ps, 44.7 ps
   * - hold buffers, both levels
     - 6,662 at the top's tree stage alone, cap raised to 40%
     - 1,397 (989 and 408), default cap
   * - VDD_TX cut, flat timing
     - both failing
     - both passing

The pending list is empty.
