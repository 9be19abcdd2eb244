Release 1.2, functional ECO (run E1)
====================================

Release 1.2 adds the HELD_WORDS register at 0x008 and reads revision 0x02 in ID (interface,
"Held words"). It is made as a functional ECO on release 1.1's routed and repaired top, with
release 1.1's RTL, constraints and stages left as they are (doc/plan.rst, "Release 1.2 ECO").
The patches in eco/ are applied to a copy of the sources, the copy is synthesized, and the
stage patch-scm_eco brings the changed cones into release 1.1's 9_eco.odb. The existing repair
rounds (flow/eco.tcl) and final stage (flow/final.tcl) then run on the patched database in
build/scm_eco.

How the build was made
----------------------

Run E1 is ``make final-scm_eco`` at commit fea5be1's stage inputs (the flow files of the ECO as
committed in 2675af4 and fea5be1), in the main checkout's build folder. That folder held
release 1.1's databases of run R2 (a fresh build of 0f61af3), copied in, and every release 1.1
stage reported "up to date" against the present files, so their hashes equal R2's. The ECO
stages ran from scratch:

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
straight from clk, and the stage traced each net back to the clk port through buffers only:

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

Not run for E1: a single ``make signoff`` from an empty build/ (release 1.1's databases were
copied from R2's fresh build, not built in this folder).
