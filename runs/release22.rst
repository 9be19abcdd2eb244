Release 2.2, receive root write met by a core reset (run D2)
============================================================

Release 2.2 is release 2.1 with one repair in the ring bridge, laid out again from synthesis
at 833 ps.

Release 2.1 had taken the reset off the bridge's acknowledge, so that a response the ring side
may be sampling stays stable through a core reset. A receive root write carried out at the
last clk edge before the synchronized core reset took hold (edge X) was then answered op 2 at
X + 1, while the same edge's reset cleared scm_interpolator's store_pending, so the store write
due at X + 2 never happened and the old root stayed in the store. Release 2.0 had cleared the
acknowledge at X + 1 and refused the request.

- **First mend (037f5d2).** No response was taken into the acknowledge at an edge with the
  core reset high. The new bench sweep showed this wrong for a transmit root write: the
  transmit interpolator is cleared by tx_rst, which the power controller registers one edge
  later, so that store write still lands, and the request was answered op 3 with the new root
  in the store.
- **Repair (3783035).** At the reset's first edge the bridge refuses only a response whose
  receive store write is still due (rx_store_write, the register that the interpolator takes
  into store_pending). That request is refused during the reset, and the root keeps its old
  value. Every other access at that edge has taken effect already, or lands later, and is
  answered op 2. doc/plan.rst, "Clocks", states this.

Tests
-----

Both cases were written from the interface note by engineers who did not write the RTL.

.. list-table::
   :header-rows: 1

   * - case
     - before the repair
     - after
   * - receive root write 0x82C, core reset stepped one clk edge at a time from 12 edges before
       to 12 after its access edge, root read back through the coefficients (resets runs,
       root_reset_sweep)
     - bridge of 3e1fc3e, at +1: ``root write 82c with the core reset from access edge +1
       answered op 2, old root in the store``
     - op 3 with the old root at -11 to +1, op 2 with the new root elsewhere
   * - the same sweep on a transmit root write (0x925 at +1)
     - bridge of 037f5d2, at +1: op 3 with the new root in the store
     - op 2 with the new root at +1
   * - read of INTERP_STEP with clk stopped 10 to 40 edges after byte 6 (ring runs,
       clock_stop_read_trial)
     - mutant 100 of the mutant draw (acknowledge_data loaded when the response is not taken):
       ``read with clk stopped 25 edges after byte 6: op 2, data 00000000, expected op 2 with
       00000519 or op 3 with 0``
     - passes

The root sweep gives, at every seed of the resets runs:

.. list-table::
   :header-rows: 1

   * - reset takes hold at
     - receive, 3e1fc3e
     - receive, 3783035
     - transmit, 037f5d2
     - transmit, 3783035
   * - X - 12
     - op 2, new
     - op 2, new
     - op 3, old
     - op 3, old
   * - X - 11 to X
     - op 3, old
     - op 3, old
     - op 3, old
     - op 3, old
   * - X + 1
     - op 2, old (fails)
     - op 3, old
     - op 3, new (fails)
     - op 2, new
   * - X + 2 to X + 12
     - op 2, new
     - op 2, new
     - op 2, new
     - op 2, new

The read case was added because the mutant run on 3783035's RTL left mutant 100 alive. It
changes the data register's load only, which the ring side takes a ring_clk cycle after the
acknowledge, so it shows at the ports only when clk stops on the acknowledge's edge. The
bridge's own assertion catches it, but the mutant run reads the RTL without assertions.

How the build was made
----------------------

Release 2.2 is the build of run D2, made on 8 threads pinned to cores 8 to 14, in a fresh clone
of f7c2979 whose build/ was an empty folder, with the locked limits beside it:

.. code-block:: text

   make -j2 signoff CPUS=8-14 SIGNOFF_FLAGS=--record     clone of f7c2979, 22:28 to 00:44, exit 0
   vias: 0 nets with 0 V1 cuts too near a pin's own
   SIGNOFF PASS scm_tx: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   signoff-scm_tx: SIGNOFF PASS, own checks PASS
   PASS  slack        54 of 54 items passed, 123 s
   PASS  drc          3 of 3 items passed, 751 s
   PASS  mutants      2 of 2 items passed, 796 s
   SIGNOFF PASS scm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-scm: SIGNOFF PASS, own checks PASS

The partition's RTL did not change, and its final DEF equals C4's byte for byte. --record renewed
runs/signoff.csv, which is the record commit (e116727).

``signoff run --release`` ran at both levels on D2's build from a clean clone of e116727 with
the locked limits beside it, each level with its own --out:

.. code-block:: text

   SIGNOFF PASS scm_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS scm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

On the same build, ``make handoff-check`` passed (34 files, check_views PASS) and ``make
scan-sim`` passed on the stitched databases and on both final netlists: chains of 546, 545,
545, 853, 853, 853, 853 and 298 flops. doc/integration.rst's clock table was regenerated by
scripts/integration_clocks.py from these hand-off views (the pin table was unchanged).

The own checks of the top in the same call:

.. code-block:: text

   fanout       PASS  28384 data nets, the widest with 32 loads (limit 32)
   clamps       PASS  74 outputs of u_tx, each through its own AND2 clamp outside the partition, and
                      each named in the UPF (2 strategies) with the enable that the netlist gives it
   ir_total     PASS  worst VSS 1.282% at 1.25 times the workload's power, both levels added (limit 3%)
   utilization  PASS  placed: 53.6% of the L (limit 54%), of which the partition holds 3763 um2; final: 56.3%
   slvt         PASS  SLVT 4.94% of 49395 cells over both levels (scm 5.31%, scm_tx 4.44%, limit 32%)
   flat_timing  PASS  worst setup 1.7 ps (tx_on SS), worst hold 3.2 ps (tx_on FF), every mode at SS and FF
   clock_slew   PASS  worst 70.6 ps (tx_on SS) in 9 of 9 runs, limit 85 ps (50.3 ps at TT)
   vddtx_cut    PASS  3710 flops monitored (512 joined late), bypass coefficients 2912 in cut 1
                      and 3072 in cut 2, 1024 after return 1, 83 after return 2

Earlier calls
-------------

- **T1**, a clean clone of 037f5d2 (the first mend), was stopped at the top's detailed route once
  the new bench showed that mend wrong. Its partition passed sign-off, with the databases of C4.
- **D1**, a clean clone of 64e9481 on cores 0 to 7: release 2.2's RTL with the bench before the
  read case. SIGNOFF PASS at both levels with every own check, and its final DEFs equal D2's
  byte for byte. Its mutant run left mutant 100 alive (15 of 20 in control logic), which led
  to the read case and to D2.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - scm_tx
     - scm
   * - setup / hold
     - +5.8 / +3.2 ps
     - +1.7 / +4.3 ps
   * - flat timing, every mode at SS and FF
     -
     - +1.7 / +3.2 ps
   * - power (TT, workload)
     - 19.10 mW
     - 69.55 mW (goal 83.3)
   * - IR drop at 1.25 times the power
     - 0.265%
     - 0.91%; both levels added 1.28%
   * - clock tree: mean insertion, skew (SS)
     - 192 ps, 24.9 ps
     - 259 ps, 47.4 ps
   * - port skew, clock pin slew
     - 11.8 ps, 19.6 ps
     - 27.5 ps, 21.7 ps
   * - hold buffers
     - 378
     - 894 (and 74 clock delay buffers)
   * - synthesized cells
     - 17,841
     - 23,915
   * - coverage, mutants
     - 98.6%, 99.0%; 28 of 30, 19 of 20
     - 99.1%, 98.8%; 27 of 30, 16 of 20

Against release 2.1 (C4) the top lost setup margin (+5.0 to +1.7 ps) and hold margin (+5.0 to
+4.3 ps), spends 1.7 mW less (71.2 to 69.6 mW), and places 0.2 points less of the L (53.8 to
53.6%). ABC mapped the changed top to 142 fewer cells. The worst setup path runs from a receive
operand register (u_rx.u_array.left_element[0][7]) into a MAC column's byte product
(g_column[1].u_mac.byte_product[0][49]), the class of release 2.0's worst path.

Not run or not checked
----------------------

- The bench at COLUMNS = 4 (register_window_safe never opens a register window at T = 128).
- The root sweep reads roots back in batches, steps only slot 0 at position (0, 0) with a core
  reset of exactly 8 cycles, and does not step register writes other than root writes against
  the reset edge by edge. The read case decides at one stop edge per run.
- The partition's RTL and layout did not change; its figures are C4's, measured again by D2.
- signoff's DRC reads a sample of the die's windows. The kit's V1.S.2 rule run alone on D2's
  whole top GDS, outside the repository, found no pair (it found C4's three before its vias
  stage).
