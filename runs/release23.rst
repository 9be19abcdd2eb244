Release 2.3, no transfer at the first edge of a reset (run G2)
==============================================================

Release 2.3 is release 2.2 with one RTL repair at three outputs, laid out again from synthesis
at 833 ps.

In release 2.2 gain_ready came straight from a register in scm_gain_port. At the edge at which
the synchronized core reset takes hold (f + 2, with rst_n first sampled low at f) that register
still held the value of the edge before, so a word offered there was transferred by the
stream's rule while the same edge cleared the input register that took it. The word was never
written, and the generator had counted it as taken. The interface note described this as a
word "taken and lost", and the bench tolerated it.

coef_valid (scm_packer) and ring_out_valid (scm_ring_node) had the same shape: a register that
its reset clears at the same edge at which a transfer can still happen.

- **Repair (3955365).** Each of the three outputs is its register ANDed with the inverted
  synchronized reset of its domain: ``gain_ready = room && !rst``, ``coef_valid = output_valid
  && !rst`` and ``ring_out_valid = out_valid && !ring_rst``. rst and ring_rst are the second
  stages of the reset synchronizers, so the new paths start at a clocked register in the same
  domain. The gain port's own handshake uses the gated gain_ready, and the packer's pop uses
  the ungated register.
- **Interface note (3955365, fc21402).** "Resets" now says that gain_ready and coef_valid are
  low from the edge at which the synchronized core reset takes hold, so no word is taken or
  leaves at that edge, and that ring_out_valid is low from the edge at which the ring reset
  clears the node. The port table's note says which outputs are gated.

Tests
-----

The cases were written from the interface note, apart from the RTL (6146062, tb/scm_tb.sv).

- Bench-wide rules, in every run: gain_ready high, or a gain word taken, at f + 2 fails;
  coef_valid must be low from f + 2 until release; ring_out_valid must be low from ring edge
  f + 2. Before, gain_ready was checked from f + 3, coef_valid not during a reset, and
  ring_out_valid from f + 4.
- gain_train_trial (resets runs, 39, 40 and 41 trials at seeds 1 to 3): after the bring-up, two
  bursts of 32 words go back to back to two free banks, one word offered at every edge, with a
  coefficient word due at f + 2. rst_n falls so that f + 2 meets word 0, 16, 31, 32 or 64, each
  at 0.1, 0.35, 0.6 and 0.85 of a period after the edge, and every third word from 0 to 64 at
  one phase (the seeds together cover every word). rst_n stays low for 8 cycles. Each trial
  checks that the words at f and f + 1 were taken, that nothing is taken and coef_valid is low
  at f + 2, that the refused word is offered again and taken at edge 3 after the release, and
  that both taps read back whole with the new values in the next sweep.
- ring_byte_trial (resets runs, 32 trials at every seed): a frame for a node three hops on
  passes through, and ring_rst_n falls so that f + 2 meets byte 0 to 6 or the edge after the
  frame, at the same four phases. Each trial checks that the byte before left at f + 1 and that
  ring_out_valid is low at f + 2.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench items passed
     - first failure
   * - three files of e8263f8
     - 11 of 16
     - ``gain_ready is 1, expected 0 (0 words waiting, first edge of the core reset)``, resets
       runs at all three seeds and both ring runs
   * - scm_gain_port.sv of e8263f8 alone
     - 11 of 16
     - the same five lines; with every error printed, the new case adds ``word 0 of the train
       taken at the first edge of the core reset (phase 0.10)`` and a coefficient of tap 6 with
       the old gains
   * - scm_packer.sv of e8263f8 alone
     - 13 of 16
     - ``coef_valid is 1 during the core reset, at its first edge``; the new case gives ``coef_valid
       is 1 at the first edge of the core reset, word 8 of tap 19 due (phase 0.10)`` in every trial
   * - scm_ring_node.sv of e8263f8 alone
     - 13 of 16
     - ``ring_out_valid is 1 during the ring reset, 2 ring edges after ring_rst_n was sampled
       low``; the new case fails 28 of 32 trials (the 4 at the edge after the frame have no byte
       leaving)
   * - 3955365
     - 16 of 16
     -

The resets runs now take about 2.7 s each (0.6 s before), and the twelve runs about 13 s
together. The bench stops at its first error, so on the old RTL the first line comes from the
tightened rules in the older cases; the new cases' own lines were read with +max_errors=100000.

How the build was made
----------------------

Release 2.3 is the build of run G2, made on 8 threads pinned to cores 8 to 14, in a fresh clone
of 6146062 whose build/ was an empty folder, with the locked limits beside it:

.. code-block:: text

   make -j2 signoff CPUS=8-14 SIGNOFF_FLAGS=--record     clone of 6146062, 02:23 to 04:15, exit 0
   vias: 0 nets with 0 V1 cuts too near a pin's own
   SIGNOFF PASS scm_tx: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   signoff-scm_tx: SIGNOFF PASS, own checks PASS
   PASS  drc          3 of 3 items passed, 945 s
   PASS  gatesim      24 of 24 items passed, 986 s
   PASS  mutants      2 of 2 items passed, 1102 s
   SIGNOFF PASS scm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-scm: SIGNOFF PASS, own checks PASS

The partition's RTL did not change, and its final DEF equals D2's byte for byte. --record
renewed runs/signoff.csv, which is the record commit.

Run G1, a clean clone of 3955365 (the repair without the new bench cases) on cores 0 to 7,
started 30 minutes earlier, gave SIGNOFF PASS at both levels with every own check, and its
final DEFs equal G2's byte for byte.

``signoff run --release`` ran at both levels on G2's build from a clean clone of the record
commit 203e6c2 with the locked limits beside it, each level with its own --out:

.. code-block:: text

   SIGNOFF PASS scm_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS scm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

On the same build, ``make handoff-check`` passed (34 files, check_views PASS) and ``make
scan-sim`` passed on the stitched databases and on both final netlists: chains of 546, 545,
545, 853, 853, 853, 853 and 298 flops. doc/integration.rst's clock table was regenerated by
scripts/integration_clocks.py from these hand-off views (the pin table was unchanged).
scripts/tree_report.sh on G2's routed databases gave the clock tree figures below.

The own checks of the top in the same call:

.. code-block:: text

   fanout       PASS  28361 data nets, the widest with 32 loads (limit 32)
   clamps       PASS  74 outputs of u_tx, each through its own AND2 clamp outside the partition, and
                      each named in the UPF (2 strategies) with the enable that the netlist gives it
   ir_total     PASS  worst VSS 1.281% at 1.25 times the workload's power, both levels added (limit 3%)
   utilization  PASS  placed: 53.6% of the L (limit 54%), of which the partition holds 3763 um2; final: 56.2%
   slvt         PASS  SLVT 4.50% of 49355 cells over both levels (scm 4.55%, scm_tx 4.44%, limit 32%)
   flat_timing  PASS  worst setup 5.8 ps (tx_on SS), worst hold 3.2 ps (tx_on FF), every mode at SS and FF
   clock_slew   PASS  worst 70.6 ps (tx_on SS) in 9 of 9 runs, limit 85 ps (47.1 ps at TT)
   vddtx_cut    PASS  3710 flops monitored (512 joined late), bypass coefficients 2912 in cut 1
                      and 3072 in cut 2, 1024 after return 1, 83 after return 2

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - scm_tx
     - scm
   * - setup / hold
     - +5.8 / +3.2 ps
     - +8.9 / +4.0 ps
   * - flat timing, every mode at SS and FF
     -
     - +5.8 / +3.2 ps
   * - power (TT, workload)
     - 19.10 mW
     - 69.47 mW (goal 83.3)
   * - IR drop at 1.25 times the power
     - 0.265%
     - 0.92%; both levels added 1.28%
   * - clock tree: mean insertion, skew (SS)
     - 192 ps, 24.9 ps
     - 258 ps, 40.3 ps
   * - port skew, clock pin slew
     - 11.8 ps, 19.6 ps
     - 17.7 ps, 19.1 ps
   * - hold buffers
     - 378
     - 729 (and 96 clock delay buffers)
   * - synthesized cells
     - 17,841
     - 24,006
   * - coverage, mutants
     - 98.6%, 99.0%; 28 of 30, 19 of 20
     - 99.1%, 98.8%; 27 of 30, 16 of 20

Against release 2.2 (D2) the top gained setup margin (+1.7 to +8.9 ps), lost 0.3 ps of hold
margin (+4.3 to +4.0 ps), and spends about the same power (69.6 to 69.5 mW). Synthesis gave 91
more cells for the three gates and the different mapping around them, and the placed
utilization stayed at 53.6% of the L. The worst setup path runs from a receive operand register
(u_rx.u_array.left_element[0][12]) into a MAC column's byte product
(g_column[0].u_mac.byte_product[1][16]), the class of the worst path of every release since
2.0.

The new paths, read in a scratch OpenROAD session on G1's routed top with signoff's SS
parasitics, the tx_on SDC and 5% derates (G1's final DEF equals G2's):

.. list-table::
   :header-rows: 1

   * - port
     - setup slack from the reset synchronizer
     - setup slack from the port's register
   * - gain_ready (output delay 424 ps)
     - 67.7 ps
     - 158.4 ps
   * - coef_valid (output delay 376 ps)
     - 60.0 ps
     - 220.3 ps
   * - ring_out_valid (ring_clk, 2.5 ns)
     - 2,276.7 ps
     - 2,351.3 ps

Hold on these ports is judged by sign-off at FF and passed in G2.

Not run or not checked
----------------------

- The bench at COLUMNS = 4 (register accesses are kept clear of tap boundaries, and T = 128
  leaves no window at 833 ps). The two new cases passed alone at +period_ns=1.5 in a scratch
  copy, which was not kept.
- Outside gain_train_trial a word taken at f or f + 1 is still treated as possibly lost. The
  reset phases within a period change nothing in the bench's simulation without delays.
- The partition's RTL and layout did not change; its figures are D2's, measured again by G2.
- signoff's DRC reads a sample of the die's windows. The kit's V1.S.2 rule run alone on G2's
  whole top GDS, outside the repository, found no pair.
