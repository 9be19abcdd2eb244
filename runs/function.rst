Bench, coverage and mutants
===========================

The twelve bench runs (tb/scm_tb.sv, eight tests and four extra seeds) were run by
``signoff run signoff/scm.toml --only lock,design,bench,coverage,mutants`` at RTL 8cdc654
(build/signoff/scm_function). Every group passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bar
   * - bench
     - 16 of 16 items, every run BENCH PASS
     - all
   * - tap period times columns
     - 256 x 2 = 512 cycles
     - at most 512
   * - tap latency above two periods
     - 530 - 512 = 18 cycles
     - at most 24
   * - coverage
     - 99.0% of lines, 98.9% of branches
     - 90%
   * - mutants, all modules
     - 28 of 30 caught
     - 26
   * - mutants, control logic
     - 15 of 20 caught
     - 14

The same groups pass at scm_tx once its configuration names all twelve runs; with the
workload run alone its branch coverage was 89.1% and 24 of 30 mutants were caught.

Survivors
---------

Each survivor was read; none could be caught from the ports by a better test in the RTL
bench, for the reasons below, so each stays listed.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the ports do not show it
   * - 0, 96
     - receive array's hold replay flag inverted, or stuck at 1
     - The replay repeats a working-copy read in a hold cycle so that read data survive the
       hold. The same inversion applied to the RTL by hand fails the backpressure run
       (tap 1 word 1 wrong, build/mut), but sign-off's mutant runs read the project's memory
       models through Yosys, which turns their unknown read data after an idle cycle into
       held data, so the replay is not needed there.
   * - 20
     - transmit clock gate enable stuck at 1
     - The transmit clock then also runs in OFF. Nothing in the RTL models the rail, so no
       function changes; only power does.
   * - 92
     - transmit reset not asserted in RESET
     - The reset is still held in OFF, and the RTL keeps the transmit registers' values
       through a power-down, so a missing reset changes nothing in RTL simulation. The
       VDD_TX-cut netlist simulation, which makes the transmit side unknown, is the test that
       covers it; it is not written yet.
   * - 94
     - interpolator weight loaded in every cycle but the build start
     - The weight input is stable for the whole build, so loading it one cycle later gives
       the same register value.
   * - 97
     - ring request held until the frame deadline after its acknowledge
     - With frames at least 16 ring cycles apart, the request still falls and the
       acknowledge clears before the next frame's request, so the protocol's spacing rule
       hides it.
   * - 110
     - transmit array fetch valid stuck at 1
     - It changes only the array's own valid pulses, which the top reads in an assertion
       alone (the corner-turn buffer writes by its tag line). Assertions are not part of the
       mutant runs.

After the RTL change
--------------------

The change of 4e74a63 (steps to the partition only for transmit taps) was followed by the
bench, coverage and mutant groups at both levels (``signoff run ... --only
lock,design,bench,coverage,mutants``). Every group passed.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage, lines and branches
     - mutants, all and control
   * - scm
     - 16 of 16
     - 99.1%, 99.0%
     - 27 of 30 (bar 26), 14 of 20 (bar 14)
   * - scm_tx
     - 15 of 15
     - 98.6%, 99.0%
     - 28 of 30, 19 of 20

The survivors at the top are those above under new numbers (21 is the transmit clock gate's
enable, 25 and 96 the receive array's hold replay, 92, 94 and 97 as above, 102 and 111 the
transmit array's valid chain), and one new one:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the ports do not show it
   * - 22
     - ``tx_valid && transmit_tap`` stuck at 1 in the partition's step valid
     - The partition then computes words in bypass taps too, as before the change. The
       clamp register takes them, but the tag line never writes them to the corner-turn
       buffer, so no coefficient changes. Only a four-state run sees the unknown word that
       this takes after a power-up: the VDD_TX-cut netlist simulation (scripts/vddtx_cut.sh)
       fails on the netlists before the change with 64 unknown flops of
       u_tx_clamps.product_word, and passes after it. The assertion in scm.sv that checks
       product_valid against the tag line also fails on it in every bench run, but mutant
       runs leave assertions out.

The partition's own mutant run left three survivors. With the partition bench added as an
extra bench (after the release commit), ``signoff run signoff/scm_tx.toml --only
design,bench,coverage,mutants`` catches 29 of 30 and 19 of 20 (build/sx_extra); the design's
own bench alone, which is what a release counts, stays at 28 of 30 and 19 of 20. Each was applied by hand to a copy of
the RTL and run against the new partition bench (tb/scm_tx_tb.sv), and the partition was
also run mutated beside the real one in a copy of the top bench, over all twelve configured
runs, comparing every scm_tx output in every cycle.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - verdict
   * - 6
     - the high half of the root array's left word (left_high) is loaded on every step, odd
       steps included
     - Not visible at the ports under the schedule. The high half is read only at the odd step
       right after an even step, which reads the same word either way, because the schedule
       issues every tap's steps in order from step 0 and hold cycles freeze the array. Only the
       rest of a tap after a rail loss starts at an odd step, and its words are blocked by the
       closed clamps and wrong by the specification anyway. The side-by-side run never saw a
       difference. It stays listed.
   * - 23
     - e_valid's reset value is 1
     - During a transmit reset the last pipeline stage stays valid and reloads its word, so
       p_valid pulses once (index 31 after a drained tap) in the first cycle after the reset.
       At the top this happens in IDLE with the clamps closed, and the top's p_valid assertion
       is gated to ACTIVE and DRAIN, so the top bench cannot see it. The partition bench checks
       that p_valid stays low after a transmit reset until the first word is due, and fails on
       the mutant (``p_valid with no word due (index 31)`` at 1,782 ns with seed 1) while the
       RTL passes. It is an extra bench of signoff/scm_tx.toml, which counts in ordinary runs
       but not at a release, so a release run still counts 23 as a survivor.
   * - 106
     - d_valid takes c_valid during reset instead of 0
     - Equivalent for every reset of two cycles or more: d_valid takes the old c_valid at the
       first reset edge and 0 from the second. The transmit reset lasts 16 cycles with the
       clock running. It stays listed.

After the SRAM clock gates
--------------------------

The SRAM clock gates of 734a93e were followed by the design and bench groups and then the
coverage and mutant groups at both levels (``signoff run ... --only design,bench`` and
``--only coverage,mutants``, build folders s7_bench_* and s7_mut_*). Every group passed.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage, lines and branches
     - mutants, all and control
   * - scm
     - 16 of 16
     - 99.1%, 99.0%
     - 27 of 30, 14 of 20 (the same survivors and numbers as above)
   * - scm_tx
     - 15 of 15
     - 98.6%, 99.0%
     - 28 of 30 and 19 of 20 with the partition bench; 27 of 30 by the design's own bench
       alone, which is what a release counts (bar 26)

The partition's numbers moved by one where the wrapper's file now comes first in its file
list, so the left_high survivor is now 7 and the e_valid one 24, which the partition bench
catches as before (mutants.csv). One survivor is new:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the ports do not show it
   * - 23 (scm_tx)
     - ``last_read`` of the transmit array never loads, so a hold cycle does not repeat the
       working copy's read
     - A gated macro sees no clock edge in a hold cycle without ce, so its read data keep
       the value of the last read, which is the word that the repeated read would give. The
       working copy half that the array reads is not written during its sweep. Before the
       gates the model turned the data unknown after a cycle without ce_in, and the bench
       saw it. The repeated read is now redundant for the working copies, and no test at the
       ports can tell the two apart. It stays listed. The receive array's copy of the same
       logic was already a survivor at the top (25 and 96).

Weaknesses found
----------------

- The transmit outputs p_valid, p_index and build_busy are clamped but read only by
  assertions at the top, so their logic is untested by mutants (survivor 110).
- The bench checks at COLUMNS = 2 only.
- Verilator is two-state, so the bench does not see unknown values; scripts/xprop.sh runs a
  short four-state check in Icarus.
