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

Weaknesses found
----------------

- The transmit outputs p_valid, p_index and build_busy are clamped but read only by
  assertions at the top, so their logic is untested by mutants (survivor 110).
- The bench checks at COLUMNS = 2 only.
- Verilator is two-state, so the bench does not see unknown values; scripts/xprop.sh runs a
  short four-state check in Icarus.
