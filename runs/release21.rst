Release 2.1, repairs of the ring handshake, root-write order and power-on reset (run C4)
========================================================================================

Release 2.1 is release 2.0 with four repairs, each laid out again from synthesis at 833 ps:

- **Ring handshake.** The ring node dropped its request at the frame's deadline without an
  acknowledge, and could raise the next frame's request with new fields while the core side's
  synchronizer still held the old level. With clk stopped 19 or 20 edges after byte 6 of a
  write, a second write sent while clk was stopped was carried out when clk ran again (INTERP_STEP
  read 0x333). The node now takes a frame only while the handshake is idle, holds the request
  and its fields until the acknowledge, and marks the frame's window with request_open. The
  bridge takes a request after three high edges and carries it out only if request_open,
  sampled two edges after the request, is still high. Otherwise it refuses it with an
  acknowledge of its own.
- **Root write at the boundary.** A root write to slot a + 2 at the edge of the boundary that
  moved the position to a + 1 was accepted (op 2) while the position still advanced, so one
  side kept the old drop. The in-use masks now come from the position, build slot and started
  flags after the edge (scm_interp), so the boundary goes first and the write is refused.
- **Power-on race.** With both resets low from power-up, the core left reset before the ring
  reset reached the node, and carried out a request from the node's power-up state (7 of 512
  random states end with ERROR 0x8). ring_rst_n now also enters the clk domain (u_ring_down),
  and the bridge refuses requests while it is low.
- **UPF.** The three scan-output clamps had the data clamps' enable (clamp_enable) in the UPF,
  while the netlist opens them on scan_mode alone. They now have their own strategy,
  iso_tx_scan_out.

A review of the new handshake (doc/design_review.rst, "Release 2.1 review") gave H1 to H6. H2
changed the RTL again: a request held through a long core reset kept the node busy for about
30 ns after the release, so the bridge now refuses requests during the core reset too. The
others changed the documents (the clock-stop row, the power-up order of the resets, the
order of transmit writes against the power state).

Tests
-----

The new bench cases were written from the interface note by an engineer who did not write the
RTL. Each fails on the RTL before its repair.

.. list-table::
   :header-rows: 1

   * - case
     - before the repair
     - after
   * - clock stop 10 to 40 clk edges after byte 6 of a write of 0x222 (ring runs, 31 trials)
     - stops 19 and 20: ``read of 002 returned 00000333, expected 00000111``
     - 0x111 for stops 10 to 20, 0x222 after op 3 for 21 to 24, op 2 from 25
   * - root write to slot 2 swept over 12 offsets around the advancing boundary, both sides
     - offset 22: op 2, then POSITION 0x00011000 and ERROR 0x0
     - op 3 with the advance at the boundary edge, op 2 without it before
   * - both resets from power-up (resets runs, check_power_on)
     - fails from the failing power-up states (``read of 006 returned 00000008``)
     - passes
   * - scripts/power_on.sh, 512 random power-up states
     - ``POWER-ON FAIL: 7 of 512 random power-up states``
     - ``POWER-ON PASS: 512 random power-up states``
   * - frame right after a 1 us core reset (resets runs, long_reset_trial, 18 trials)
     - bridge of e671f2e: write at -25 to -15 ns from the release answered op 3
     - passes
   * - own check clamps against the UPF
     - UPF of 26380ee: ``FAIL u_tx/scan_out[0]: UPF strategy iso_tx_outputs opens it on
       clamp_enable ..., the netlist on port scan_mode`` (and [1], [2])
     - passes with two strategies

An assertion in scm_ring_bridge checks that the response holds while the acknowledge is high.
It fires on a bridge whose refusal ignores a high acknowledge.

The bench cannot run at COLUMNS = 4 (register_window_safe never opens a register window at
T = 128). With a local change to that function, the new ring cases pass at COLUMNS = 4, and
conflicts, both backpressure runs, power and resets seeds 2 and 3 fail there as they did
before these cases were added. COLUMNS = 4 is therefore not checked by the committed bench.

How the build was made
----------------------

Release 2.1 is the build of run C4, made on 8 threads pinned to cores 0 to 7, in a fresh clone
whose build/ was an empty folder, with the locked limits beside it:

.. code-block:: text

   make -j2 signoff CPUS=0-7 SIGNOFF_FLAGS=--record     clone of a6ff242, 16:58 to 18:46, exit 2
   SIGNOFF PASS scm_tx: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   FAIL  drc          3 of 4 items passed, 723 s
           fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both with a
           5 nm M2 end-cap : 23nm' at (109.51, 95.75) in scm, (112.53, 95.75) in scm; stock blocks have none
   SIGNOFF FAIL scm (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

All three markers of that class on the whole top (the kit's V1.S.2 rule run alone on the GDS,
outside the repository) were the router's VIA12 on an ICGx8DC CLK pin, centred 0.279, 0.189 um
from the cell's origin, 18.4 nm corner to corner from the V1 cut that the cell carries inside
that pin. The router's rules do not hold V1.S.2. The vias stage (flow/vias.tcl, bb143b5) blocks
each such cut and routes its net again. The same call in the same folder, after a pull of
bb143b5, reran only that stage and the final stages (every earlier stage of both levels up to
date, the partition's views byte for byte the same):

.. code-block:: text

   make -j2 signoff CPUS=0-7 SIGNOFF_FLAGS=--record     at bb143b5, 19:00 to 19:48, exit 0
   vias: clock_delay_7_clock at (109.512, 95.760) um is 18.4 nm from a V1 cut of _41889_/CLK
   vias: clock_delay_137_clock at (161.460, 44.460) um is 18.4 nm from a V1 cut of clock_gate_copy_255/CLK
   vias: clock_delay_26_clock at (112.536, 95.760) um is 18.4 nm from a V1 cut of clock_gate_copy_284/CLK
   SIGNOFF PASS scm_tx: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   signoff-scm_tx: SIGNOFF PASS, own checks PASS
   PASS  drc          3 of 3 items passed, 737 s
   SIGNOFF PASS scm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-scm: SIGNOFF PASS, own checks PASS

The V1.S.2 rule alone on the final top GDS then found no pair. --record renewed runs/signoff.csv,
which is the record commit (eae891d). ``signoff run --release`` ran at both levels on C4's
build from a clean clone of that commit with the locked limits beside it, each level with its
own --out:

.. code-block:: text

   SIGNOFF PASS scm_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS scm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

On the same build, ``make handoff-check`` passed (34 files, check_views PASS) and ``make
scan-sim`` passed on the stitched databases and on both final netlists: chains of 546, 545,
545, 853, 853, 853, 853 and 298 flops. doc/integration.rst's clock table was regenerated by
scripts/integration_clocks.py from these hand-off views (the pin table was unchanged).

The own checks of the top in the same call:

.. code-block:: text

   fanout       PASS  29011 data nets, the widest with 32 loads (limit 32)
   clamps       PASS  74 outputs of u_tx, each through its own AND2 clamp outside the partition, and
                      each named in the UPF (2 strategies) with the enable that the netlist gives it
   ir_total     PASS  worst VSS 1.289% at 1.25 times the workload's power, both levels added (limit 3%)
   utilization  PASS  placed: 53.8% of the L (limit 54%), of which the partition holds 3763 um2; final: 56.8%
   slvt         PASS  SLVT 6.19% of 50177 cells over both levels (scm 7.45%, scm_tx 4.44%, limit 32%)
   flat_timing  PASS  worst setup 5.0 ps (tx_on SS), worst hold 3.2 ps (tx_on FF), every mode at SS and FF
   clock_slew   PASS  worst 70.5 ps (tx_on SS) in 9 of 9 runs, limit 85 ps (51.1 ps at TT)
   vddtx_cut    PASS  3710 flops monitored (512 joined late), bypass coefficients 2912 in cut 1
                      and 3072 in cut 2, 1024 after return 1, 83 after return 2

Earlier calls
-------------

- **W1**, this session's working build of d05530f's RTL: both levels routed at the first try
  (top +9.5 ps setup, +4.3 ps hold at FF, 69.3 mW), signoff's logic, layout, decks and timing
  groups passed at both levels. It is not the release, because the RTL changed after it.
- **C3**, a clean clone of fc046f8: the top's clock tree stage stopped on 7 clock pins over the
  85 ps limit, the worst 104.3 ps at clkbuf_leaf_27_clk/A. The level-4 H-tree buffer
  clkbuf_4_1_0_clk sat 40 to 60 um from its five leaf buffers, and the SRAM balancing had fed
  two gain-bank taps and a delay buffer up onto its net. An assertion-only change to the
  bridge had changed ABC's mapping (24,057 cells against W1's 23,969), so placement and the
  tree differed from W1's. The stage now splits such nets (a6ff242): on C3's placed top, 2 nets
  split, worst clock pin 64.7 ps, balanced skew 45.8 ps at SS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - scm_tx
     - scm
   * - setup / hold
     - +5.8 / +3.2 ps
     - +5.0 / +5.0 ps
   * - flat timing, every mode at SS and FF
     -
     - +5.0 / +3.2 ps
   * - power (TT, workload)
     - 19.10 mW
     - 71.21 mW (goal 83.3)
   * - IR drop at 1.25 times the power
     - 0.265%
     - 0.93%; both levels added 1.29%
   * - clock tree: mean insertion, skew (SS)
     - 192 ps, 24.9 ps
     - 268 ps, 45.4 ps
   * - port skew, clock pin slew
     - 11.8 ps, 19.6 ps
     - 22.5 ps, 20.5 ps
   * - hold buffers
     - 378
     - 817 (and 147 clock delay buffers)
   * - synthesized cells
     - 17,841
     - 24,057
   * - coverage, mutants
     - 98.6%, 99.0%; 28 of 30, 19 of 20
     - 99.1%, 98.8%; 27 of 30, 16 of 20

Against release 2.0 (C2), the top gained setup margin (+1.9 to +5.0 ps) and hold margin
(+4.3 to +5.0 ps), and spends 1.1 mW more (70.1 to 71.2 mW) and 0.2 points more of the
placement limit (53.6 to 53.8%). The SLVT share rose from 4.77% to 6.19%, because repair
swapped more cells at the top (7.45% against 5.02%).

Not run or not checked
----------------------

- The bench at COLUMNS = 4 (see "Tests").
- Review findings H4 to H6 rest on stated limits or orders that no test covers.
- The V1.S.2 count on the whole die comes from the kit's rule run alone outside the repository;
  sign-off's DRC reads 58 of 289 windows.
