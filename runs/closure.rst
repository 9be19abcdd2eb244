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
