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

Release 1.2 bench
-----------------

The release 1.2 bench is release 1.1's with eco/tb.patch, run on the patched RTL by
``signoff run signoff/scm_eco.toml --only lock,design,bench,coverage,mutants`` (build folder
signoff/scm_eco_function). It follows the reader's steps through hold edges, which it predicts
from a model of the packer FIFO and checks against coef_valid, and it checks HELD_WORDS
against its own model of the gain rules over the range of edges at which each ring access can
fall. Every group passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bar
   * - bench
     - 16 of 16 items, 12 of 12 runs BENCH PASS, about 4.9 s of simulation
     - all
   * - coverage
     - 99.09% of lines, 99.0% of branches, every new RTL line covered
     - 90%
   * - mutants, all modules
     - 27 of 30 caught
     - 26
   * - mutants, control logic
     - 15 of 20 caught
     - 14

The new checks sit in existing runs, since signoff takes at most 12 bench runs.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2 checks
   * - conflicts
     - the review's cases as literal counts (21 for a tap 4 burst during tap 0, 2 for a burst
       in its own window, 2 for word 0 taken 29 edges before its window), saturation after
       about 200,000 edges of held words with 31 reads and a clear while words count, and one
       sweep under back-pressure (18,503 hold edges) with bursts at the word-0 limit, on the
       bank being read and in their own window
   * - backpressure, two seeds
     - bursts on the bank being read, in their own window and at the word-0 limit in every
       sweep, a clear during a counting burst, reads
   * - resets, three seeds
     - a ring reset with words held and a read of 0x008 in flight, then a read in the first
       frame after it and a gain word at every edge after the release; a core reset with words
       held, a read whose range starts at edge 2 and the first word at edge 3; requests during
       a long core reset answered op 3
   * - power
     - the transmit reset with words held, and a read of 0x008 whose byte 6 enters just after
       the reset ends
   * - ring, two seeds
     - ID 0x5343_0202, a read and a write of 0x008 (op 2, data echoed), op 3 and ERROR[3] at
       0x009, 0x00F, 0x010, 0x7FF and 0xA00, 0x000 and 0x007 as before

The checks were seen to fail on wrong RTL (copies under build/badrtl): word_held without its
waiting_valid term fails seven runs (conflicts: read 0x000b, expected 21), a counter that
wraps fails conflicts (0x0c96 for 65535), a clear that does not clear fails three runs, and an
ID of revision 0x01 fails ring and resets. Four wrong designs pass, and are weaknesses of the
bench:

- A count one edge late, and a clear that drops the count of its own edge. Seen from the
  ports these equal a correct design whose ring access falls one edge earlier or later, and
  the interface allows the access edge anywhere in its range (interface, "Register ring").
- The arbiter without the hold term of its bank rule, and the arbiter reading the reader's
  tap in a hold cycle. At COLUMNS = 2 every hold edge measured repeated a step of 1 modulo 8
  (18,503 and 19,934 hold edges), so the reader then shows an even step, whose bank is busy
  anyway, and no hold edge fell at step T - 1. The hold clauses of the rules cannot be told
  apart at COLUMNS = 2. That the steps move with the holds is checked.

The survivors are the release 1.1 ones under new numbers, because the patch adds lines ahead
of them in the file list. The two mutants drawn in the new logic (93 and 108) are caught.

.. list-table::
   :header-rows: 1

   * - release 1.2
     - release 1.1
     - reason
   * - 21
     - 21 (all modules)
     - transmit clock gate enable stuck at 1 (as 20 above)
   * - 22
     - 22
     - partition step valid for bypass taps (see "After the RTL change")
   * - 25, 97
     - 25, 96
     - receive array's hold replay (as 0 and 96 above)
   * - 92
     - 92
     - transmit reset not asserted in RESET (as 92 above)
   * - 95
     - 94
     - interpolator build start (as 94 above)
   * - 98
     - 97
     - ring request held, hidden by the frame spacing (as 97 above)
   * - 103
     - 102, 111
     - the transmit array's valid chain (pair_word_end stuck at 1), whose pulses the top reads
       in an assertion only (as 110 above)

A run that starts a core reset in the middle of a read of 0x008 is not judged, because the
bench's model cannot place that read's edge, and the tests avoid it. The bench of that release
took a gain word that the port accepted at the edge at which the synchronized core reset takes
hold as lost. The interface note did not say whether that edge may take a word. The release 1.1 RTL takes
it (seed 2 of the resets run), and the note then said that such a word is taken and lost
("Resets"). Release 2.3 refuses that word and the bench fails on it (section "Release 2.3
bench").

Release 2.1 bench
-----------------

Release 2.1 adds the ring, boundary, power-on and long-reset cases (runs/release21.rst) to
the same twelve runs, which take about 6 s together. In run C4 at the top: lines 99.1%,
branches 98.8%, 27 of 30 mutants over all modules and 16 of 20 in control logic. At the
partition: lines 98.6%, branches 99.0%, 28 of 30 and 19 of 20. The RTL change moves the
numbers of the draw. The survivors are logic that survived before:

.. list-table::
   :header-rows: 1

   * - release 2.1
     - release 1.2 and 2.0
     - reason
   * - 21
     - 21
     - transmit clock gate enable stuck at 1
   * - 22
     - 22
     - partition step valid for bypass taps
   * - 25, 98
     - 25, 97
     - receive array's hold replay
   * - 92
     - 92
     - transmit reset not asserted in RESET
   * - 96
     - 95
     - interpolator build start
   * - 103
     - 103
     - the transmit array's valid chain (pair_word_end stuck at 1)

No mutant in the ring node or the ring bridge survives in this draw. The partition's survivors
are 7, 23 and 106, as before.

Release 2.2 bench
-----------------

Release 2.2 adds the root-write sweep across a core reset (root_reset_sweep, in the resets
runs) and the ring read with a clock stop (clock_stop_read_trial, in the ring runs), see
runs/release22.rst. The twelve runs still take about 25 s with their build. In run D2 at the
top: lines 99.1%, branches 98.8%, 27 of 30 mutants over all modules and 16 of 20 in control
logic. The partition is unchanged (98.6%, 99.0%; 28 of 30 and 19 of 20).

The new RTL moved the draw. On 3783035's RTL with the bench of 64e9481, mutant 100 survived:
the bridge's response data register loaded when the response is not taken, which shows at the
ports only when clk stops on the acknowledge's edge. clock_stop_read_trial catches it at a stop
25 edges after byte 6. The other survivors are the logic that survived before (the table
above), with 103 now numbered 104.

Release 2.3 bench
-----------------

Release 2.3 tightens the bench's reset rules in every run and adds gain_train_trial and
ring_byte_trial to the resets runs (runs/release23.rst). From the edge at which a synchronized
reset takes hold, a gain word taken, gain_ready, coef_valid or ring_out_valid high fails. The
twelve runs take about 13 s together (resets runs about 2.7 s each). In run G2 at the top: lines
99.1%, branches 98.8%, 27 of 30 mutants over all modules and 16 of 20 in control logic, the
same figures and survivors (21, 22, 25, 92, 96, 98 and 104) as the bench of 6146062 on
3955365's RTL before the new cases. No mutant of this draw touches the new reset gating, and
removing any one of the three gates (the RTL of e8263f8, one file at a time) fails the bench.
The partition is unchanged (98.6%, 99.0%; 28 of 30 and 19 of 20).

The bench at COLUMNS = 4 still cannot run at 833 ps. In a scratch copy with COLUMNS = 4 the
twelve runs fail at the first register write (``ring frame 0 got no answer``), because
register accesses are kept clear of tap boundaries and T = 128 leaves no window. At
+period_ns=1.5 the older resets sections fail first (``no gain word taken ... after the ring
reset``); the two new cases alone passed there, and failed on ring_out_valid with the RTL of
e8263f8. That scratch entry was not kept.

Weaknesses found
----------------

- The transmit outputs p_valid, p_index and build_busy are clamped but read only by
  assertions at the top, so their logic is untested by mutants (survivor 110).
- The bench checks at COLUMNS = 2 only; at COLUMNS = 4 register_window_safe never opens a
  register window (T = 128).
- Outside gain_train_trial, a gain word taken at f or f + 1 of a core reset is still treated as
  possibly lost, although the interface note says which of them are written. Only the train
  case, whose banks are free, expects every such word.
- The reset phases within a clk period change nothing in a simulation without delays. The
  coefficient word that gain_train_trial expects at f + 2 comes from the bench's packer model,
  and the train's second gain set from the bench's own reference arithmetic, not from
  model/.
- Verilator is two-state, so the bench does not see unknown values; scripts/xprop.sh runs a
  short four-state check in Icarus.
