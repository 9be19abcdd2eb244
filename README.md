# Serandite-SCM

Serandite-SCM is the spatial correlation mixer of a channel emulator. For each of the 32
taps of an emulated 8x8 MIMO link it forms the channel matrix H = R G T from the fading
generator's gains G and interpolated transmit and receive roots T and R, and streams H to the
convolution engine. The transmit side sits in its own switched supply, VDD_TX, and a bypass
keeps coefficients flowing (H = R G) while that rail is off. The block is implemented in ASAP7
at 1.2 GHz (833 ps, from release 2.0) as two levels: the partition scm_tx and the top scm on an
L-shaped outline. Releases 1.0 to 1.2 ran at 1.0625 GHz (941 ps).

**Status: release 2.3 signed off (run G2, commit 6146062).** Release 2.3 is release 2.2 with
one repair at three outputs: gain_ready, coef_valid and ring_out_valid are low from the edge at
which their synchronized reset takes hold (section "Release 2.3" below). It was laid out again
from synthesis at 833 ps.
Run G2 (runs/release23.rst) is one `make -j2 signoff CPUS=8-14 SIGNOFF_FLAGS=--record` in a
fresh clone of 6146062 with an empty build/ and the locked limits beside it. It gave SIGNOFF
PASS at scm_tx and scm with every own check, and renewed runs/signoff.csv (record commit
203e6c2). `signoff run --release` then passed at both levels on G2's build.

Release 2.2 (run D2, commit f7c2979, runs/release22.rst) was one such call as well, and its
files are at e8263f8.

Release 2.1 (run C4, commit bb143b5, runs/release21.rst) rests on two calls in one build
folder, a6ff242 from an empty build/ and then bb143b5, which reran the vias and final stages.
Its files are at 3e1fc3e.

Release 2.0 (the 1.2 GHz speed grade) is signed off by run C2 at commit 5c80ee5
(runs/release20.rst), and its files are at 26380ee.

Release 1.2 (the HELD_WORDS register at ring address 0x008 and revision 0x02 in ID, made as an
ECO on release 1.1's routed top) is signed off by run E2 at commit 652483c (runs/release12.rst).
Its patches, its ECO stage (flow/function_eco.*) and its configuration scm_eco are at commit
080e7bc, where a clone without the locked limits beside it rebuilds release 1.2 exactly with
`make signoff`, as run E2 did. Release 1.1 (run R2, commit 0f61af3) and release 1.0 (run R1,
commit 22c8893) rebuild from their own commits (runs/release11.rst, runs/release.rst).

![routed top, release 2.3](runs/scm_r23_final.png)

The routed top (G2): the transmit partition scm_tx at the bottom left, the four gain banks
above it, the receive root store, working copies and corner-turn buffer around the inner
corner, and the notch at the top right left empty for the convolution engine's delay lines.

## Targets

| target | specification | release 1.0 (R1, 22c8893) | release 1.1 (R2, 0f61af3) | release 1.2 (E2, 652483c, ECO on release 1.1) | release 2.0 (C2, 5c80ee5) | release 2.1 (C4, bb143b5) | release 2.2 (D2, f7c2979) | release 2.3 (G2, 6146062) |
|---|---|---|---|---|---|---|---|---|
| core clock | 833 ps (1.2 GHz) from release 2.0, 941 ps (1.0625 GHz) before; 5% OCV, 28 ps setup uncertainty | setup +5.0 ps at SS (scm_tx), +11.3 ps (scm) | +15.9 ps (scm_tx), +9.1 ps (scm) | +15.9 ps (scm_tx, release 1.1's), +10.6 ps (scm_eco) | +5.8 ps at SS (scm_tx), +1.9 ps (scm), at 833 ps | +5.8 ps at SS (scm_tx), +5.0 ps (scm), at 833 ps | +5.8 ps at SS (scm_tx), +1.7 ps (scm), at 833 ps | +5.8 ps at SS (scm_tx), +8.9 ps (scm), at 833 ps |
| hold | 8 ps uncertainty, SS and FF | +4.0 ps at FF (scm_tx), +3.5 ps (scm) | +1.0 ps (scm_tx), +3.4 ps (scm) | +1.0 ps (scm_tx), +4.9 ps (scm_eco) | +3.2 ps (scm_tx), +4.3 ps (scm) | +3.2 ps (scm_tx), +5.0 ps (scm) | +3.2 ps (scm_tx), +4.3 ps (scm) | +3.2 ps (scm_tx), +4.0 ps (scm) |
| power at the sustained workload (TT) | scm at most 73.8 mW (goal of release 1.1), 83.3 mW at 1.2 GHz (release 2.0) | scm 86.8 mW, scm_tx 23.5 mW | scm 61.2 mW, scm_tx 16.6 mW | scm_eco 61.3 mW | scm 70.1 mW, scm_tx 19.1 mW, SRAMs at 2.83 mW | scm 71.2 mW, scm_tx 19.1 mW, SRAMs at 2.83 mW | scm 69.6 mW, scm_tx 19.1 mW, SRAMs at 2.83 mW | scm 69.5 mW, scm_tx 19.1 mW, SRAMs at 2.83 mW |
| clock tree | top insertion about 350 ps, skew about 60 ps at SS, under 2,000 hold buffers | top 261 ps, 44.7 ps; partition 190 ps, 22.5 ps; 1,397 hold buffers | top 262 ps, 46.8 ps; partition 190 ps, 24.6 ps; 1,319 hold buffers | top 262 ps, 51.8 ps (the new counter behind its gate is the latest sink); 1,319 + 15 hold buffers | top 261 ps, 42.6 ps; partition 192 ps, 24.9 ps; 1,183 hold buffers | top 268 ps, 45.4 ps; partition 192 ps, 24.9 ps; 1,195 hold buffers | top 259 ps, 47.4 ps; partition 192 ps, 24.9 ps; 1,272 hold buffers | top 258 ps, 40.3 ps; partition 192 ps, 24.9 ps; 1,107 hold buffers |
| clock skew at port registers | 5% of the period or 30 ps: 47 ps, 41.7 ps at 833 ps | scm_tx 10.4 ps; scm 19.3 ps | scm_tx 12.3 ps; scm 25.7 ps | scm_eco 25.8 ps | scm_tx 11.8 ps; scm 20.4 ps (limit 41.7 ps) | scm_tx 11.8 ps; scm 22.5 ps (limit 41.7 ps) | scm_tx 11.8 ps; scm 27.5 ps (limit 41.7 ps) | scm_tx 11.8 ps; scm 17.7 ps (limit 41.7 ps) |
| clock pin slew | 60 ps at TT | scm_tx 19.8 ps; scm 20.3 ps | scm_tx 19.6 ps; scm 22.1 ps | scm_eco 22.0 ps | scm_tx 19.6 ps; scm 21.2 ps | scm_tx 19.6 ps; scm 20.5 ps | scm_tx 19.6 ps; scm 21.7 ps | scm_tx 19.6 ps; scm 19.1 ps |
| clock network slew (own check, review R-1) | 85 ps at every tree pin, every mode and corner | not set (worst 70.5 ps at SS, read later) | 70.5 ps (tx_on SS), 9 of 9 runs | 70.5 ps (tx_on SS), 9 of 9 runs | 70.5 ps (tx_on SS), 9 of 9 runs; 56.3 ps at TT | 70.5 ps (tx_on SS), 9 of 9 runs; 51.1 ps at TT | 70.6 ps (tx_on SS), 9 of 9 runs; 50.3 ps at TT | 70.6 ps (tx_on SS), 9 of 9 runs; 47.1 ps at TT |
| data net fanout (review R-2) | 32 loads | 53 to 56 on the receive array's worst paths | no data net over 32 at either level | no data net over 32 loads on the ECO's final top | no data net over 32 loads at either level (own check fanout) | no data net over 32 loads at either level (own check fanout) | no data net over 32 loads at either level (own check fanout) | no data net over 32 loads at either level (own check fanout) |
| tap period x columns | at most 512 cycles | 256 x 2 = 512 | 512 | 512 | 512 | 512 | 512 | 512 |
| tap latency above two tap periods | at most 24 cycles | 18 | 18 | 18 | 18 | 18 | 18 | 18 |
| SLVT share | at most 32% of cells | 0.34% over both levels | 0.52% | 0.54% | 4.77% over both levels (scm 5.02%, scm_tx 4.44%) | 6.19% over both levels (scm 7.45%, scm_tx 4.44%) | 4.94% over both levels (scm 5.31%, scm_tx 4.44%) | 4.50% over both levels (scm 4.55%, scm_tx 4.44%) |
| utilization over the L | 54% | 52.2% placed, 54.6% final | 52.3% placed, 55.0% final (judged at placement, doc/plan.rst) | 52.3% placed (release 1.1's placement), 55.1% final | 53.6% placed, 56.4% final | 53.8% placed, 56.8% final | 53.6% placed, 56.3% final | 53.6% placed, 56.2% final |
| die area | fixed at RTL freeze | 27,225 um2 bounding box (L of 22,869 um2) | the same | the same | the same | the same | the same | the same |
| static IR drop | 0.4% scm_tx, 2% scm, 3% both levels added at 1.25 times the workload | scm_tx 0.369%; scm 1.26%; added 1.68% | scm_tx 0.235%; scm 0.80%; added 1.13% | scm_eco 0.80%; added 1.13% | scm_tx 0.265%; scm 1.02%; added 1.29% | scm_tx 0.265%; scm 0.93%; added 1.29% | scm_tx 0.265%; scm 0.91%; added 1.28% | scm_tx 0.265%; scm 0.92%; added 1.28% |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 99.1%, 99.0%; 27 of 30 and 14 of 20 (top), 28 of 30 and 19 of 20 (partition) | 99.1%, 99.0%; 27 of 30 and 14 of 20 (top), 27 of 30 and 19 of 20 (partition, own bench) | 99.1%, 99.0%; 27 of 30 and 15 of 20 (scm_eco) | 99.1%, 99.0%; 27 of 30 and 15 of 20 (top); 98.6%, 99.0%; 28 of 30 and 19 of 20 (partition) | 99.1%, 98.8%; 27 of 30 and 16 of 20 (top); 98.6%, 99.0%; 28 of 30 and 19 of 20 (partition) | 99.1%, 98.8%; 27 of 30 and 16 of 20 (top); 98.6%, 99.0%; 28 of 30 and 19 of 20 (partition) | 99.1%, 98.8%; 27 of 30 and 16 of 20 (top); 98.6%, 99.0%; 28 of 30 and 19 of 20 (partition) |
| VDD_TX cut (own check) | no unknown in an always-on flop or output, bypass coefficients correct | passes, 3,685 flops, two cuts | passes, 3,685 flops, two cuts, 5,984 bypass coefficients in the cuts | passes, 3,703 flops, two cuts, 5,984 bypass coefficients in the cuts | passes, 3,703 flops, two cuts, 5,984 bypass coefficients in the cuts | passes, 3,710 flops, two cuts, 5,984 bypass coefficients in the cuts | passes, 3,710 flops, two cuts, 5,984 bypass coefficients in the cuts | passes, 3,710 flops, two cuts, 5,984 bypass coefficients in the cuts |
| clamps (own check) | every scm_tx output clamped outside the partition | passes, 74 outputs | passes, 74 outputs | passes, 74 outputs | passes, 74 outputs | passes, 74 outputs, each named in the UPF with the enable that the netlist gives it | passes, 74 outputs, each named in the UPF with the enable that the netlist gives it | passes, 74 outputs, each named in the UPF with the enable that the netlist gives it |
| flat timing (own check) | both levels together in every mode at SS and FF | worst setup +5.0 ps, hold +1.0 ps | worst setup +9.1 ps, hold +1.0 ps | worst setup +10.6 ps, hold +1.0 ps | worst setup +1.9 ps, hold +2.0 ps | worst setup +5.0 ps, hold +3.2 ps | worst setup +1.7 ps, hold +3.2 ps | worst setup +5.8 ps, hold +3.2 ps |
| sign-off | SIGNOFF PASS at both levels | PASS with --release | PASS with --release | PASS with --release at scm_tx, scm and scm_eco (E2, one make signoff from an empty build/) | PASS with --release at scm_tx and scm (C2, one make signoff from an empty build/) | PASS with --release at scm_tx and scm (C4) | PASS with --release at scm_tx and scm (D2, one make signoff from an empty build/) | PASS with --release at scm_tx and scm (G2, one make signoff from an empty build/) |

## Release 2.3

Release 2.3 stops every stream port from taking part in a transfer at the edge at which the
logic behind it enters reset (run record runs/release23.rst):

- gain_ready is low from the edge at which the synchronized core reset takes hold, so no word
  is taken at that edge, and a word offered there stays with the generator and is written
  after the reset. coef_valid is low from the same edge, and ring_out_valid from the edge at
  which the ring reset clears the node. Each output is its register ANDed with the inverted
  synchronized reset of its domain (doc/interface.rst, "Resets").
- Bench cases, written from the interface note apart from the RTL: a train of gain words offered at
  every edge, with the core reset's first edge stepped across it at four phases of the period
  and the refused word read back through the coefficients, and a forwarded ring frame met by a
  ring reset (resets runs). Every run now fails on a transfer at a reset's first edge.
- The layout was made again from synthesis and closed on the flow of release 2.2, with more
  setup margin at the top (+8.9 ps, was +1.7 ps). The new output paths have 60 ps (coef_valid)
  and 68 ps (gain_ready) to spare at SS from the reset synchronizer (tx_on, G1's routed top,
  read with signoff's parasitics in a scratch session). No ECO or metal patch of an earlier
  layout is in the flow; release 1.2's are at 080e7bc, and the vias stage (flow/vias.tcl)
  stays in the flow because the router does not know V1.S.2.

## Release 2.2

Release 2.2 repairs the ring bridge's answer to an access met by a core reset (run record
runs/release22.rst):

- The bridge refuses a receive root write whose store write the core reset drops, where
  release 2.1 answered it op 2 and kept the old root (doc/plan.rst, "Clocks").
- Two bench cases, written by engineers who did not write the RTL: the core reset stepped one
  clk edge at a time across a receive and a transmit root write, with the root read back
  through the coefficients (resets runs), and a ring read with clk stopped on each edge from
  before the access to after the acknowledge (ring runs).
- The layout was made again from synthesis. The vias stage (flow/vias.tcl) ran in D2 and
  found no V1 cut too near a pin's own, and it stays in the flow because the router does not
  know V1.S.2. No ECO or metal patch of an earlier layout is in the flow; release 1.2's are at
  080e7bc.

## Release 2.1

Release 2.1 repairs three faults of the register ring and the interpolation, and the UPF's
scan-output clamps, and is laid out again from synthesis at 833 ps (run record
runs/release21.rst):

- The ring handshake is four-phase in full. The ring node takes a frame for this node only while
  the handshake is idle, and holds the request and its fields until the acknowledge.
  request_open marks the frame's window, and the core side refuses a request whose window it
  sees closed (doc/plan.rst, "Clocks"). Before, a write sent while clk was stopped could be
  carried out with the fields of another frame once clk ran again.
- A root write at a transmit sweep boundary is judged against the position, build slot and
  started flags after it (scm_interp), so a write to slot a + 2 at the advancing boundary is
  refused while the position advances. Before, it was accepted and the position advanced
  anyway.
- ring_rst_n also enters the clk domain, and the core side refuses ring requests while it is low
  and during the core reset, so no request from the node's power-up state is carried out. At
  power-up ring_rst_n must be low by the time rst_n rises, and clk must run during a ring reset
  (doc/interface.rst, "Resets").
- constraints/scm.upf gives the three scan-output clamps their own strategy on scan_mode, and the
  own check clamps now holds every clamp's strategy to the enable that the netlist gives it.
- The clock tree stage splits a tree net that leaves a pin over 75 ps at SS, and a new stage
  (flow/vias.tcl) routes again any net whose V1 cut sits diagonally within 23 nm of a V1 cut
  inside a pin, which the kit's deck forbids (V1.S.2) and the router does not know.
- A review of the new handshake (doc/design_review.rst, "Release 2.1 review", H1 to H6), new
  bench cases for each fault, written by an engineer who did not write the RTL, and
  scripts/power_on.sh (512 random power-up states, in CI).

## Release 2.0

Release 2.0 is release 1.2's function at 1.2 GHz (doc/plan.rst, "Release 2.0 speed grade"; run
record runs/release20.rst; worst paths before and after in runs/release20_paths.txt):

- rtl/ and model/ hold release 1.2's patched sources, and tb/scm_tb.sv is release 1.2's bench.
  No RTL changed for the speed grade.
- The SDCs time clk at 833 ps in tx_on and tx_off at both levels. The top's port budgets stay at
  their values in ps, and the partition's at 40% and 20% of the period. Sign-off charges each
  SRAM 2.83 mW, and the power goal is 83.3 mW.
- Timed flat at 833 ps, release 1.2 had 660 violating endpoints, the worst -97.4 ps in the
  receive array's MAC columns. A timer trial gave the LVT cells on the violating paths their
  SLVT twins and closed every class at +0.7 ps with 12.7% SLVT, so the plan took Vt swap first.
  Release 1.2's flow, whose repair swaps Vt before it sizes, then closed both levels in its
  first run, with no change to the clock tree or the RTL.
- The tree stage's repair had removed a buffer below one of the placement stage's fanout cuts
  and left fanout_net_8 with 36 loads. The ECO stage (flow/eco.tcl) now cuts any data net over
  32 loads, and the own check fanout reads every data net of both final databases.

| path class (tx_on, SS) | release 1.2 at 833 ps, flat | release 2.0, top placed | release 2.0, top routed before the ECO |
|---|---|---|---|
| MAC columns | 520 violating, -97.4 ps | -2.7 ps | +11.2 ps |
| hold to the SRAM ce and the gate enables | 82 violating, -76.8 ps | over +30 ps | over +30 ps |
| interpolators, rounding, registers, ports | 58 violating, -81.0 ps | +6.9 ps | +19.7 ps |
| gain bank read, neck | none | none | none |

## Release 1.1

Changes since release 1.0:

- Each SRAM wrapper clocks its macro through a clock gate enabled by the macro's ce and
  opened by scan_enable (RTL 734a93e). The macros' views charge their clock pin on every edge,
  and the workload accesses them on 1% to 56% of its cycles (runs/power.rst), so the twelve
  macros' own power fell from 34.3 to 7.9 mW.
- The gate is the SRAM's clock tap (ICGx5 beside the clock pin), balanced 20 ps ahead of the
  registers' mean at the SRAM pin (doc/plan.rst, "Clock tree").
- Every mode's SDC limits clock-path slew to 85 ps (60 ps at TT scaled to SS), the tree stage
  fails on a pin over it, and the own check clock_slew reads every clock network pin of both
  levels at SS, TT and FF in every mode (review R-1).
- Placement cuts every data net over 32 loads into groups driven by BUFx12 kept from removal
  by later repair (review R-2).
- A later ECO round that stops on a pin without access point is made again with every net
  rerouted.
- A second design review of the changed sections (doc/design_review.rst, P1 and P2).

Release 1.0 stays buildable from its commit: in a clone at 22c8893 with an empty build/,
`make signoff SIGNOFF_FLAGS=--release` rebuilds both levels and compares them with that
commit's runs/signoff.csv (runs/release.rst). Release 1.1 does the same at 0f61af3
(runs/release11.rst).

## Hand-off views

`make handoff` gathers the views in build/handoff with a manifest of checksums, and `make
handoff-check` reads them back and compares the top's Liberty views with the routed database
(doc/handoff.rst). The views are release 2.3's, timed at 833 ps, and the check's results are in
runs/release23.rst. Release 2.2's, 2.1's, 2.0's, 1.2's and 1.1's are in runs/release22.rst,
runs/release21.rst, runs/release20.rst, runs/release12.rst and runs/release11.rst.

| view | files |
|---|---|
| layout | scm.gds (partition merged), scm_tx/scm_tx.gds |
| abstract | scm.lef (notch open on every layer), scm_tx/scm_tx.lef |
| timing | scm_MODE_CORNER.lib for tx_on, tx_off and scan_shift at SS, TT and FF; the partition's tx_on and scan_shift views |
| netlist and parasitics | scm.v, scm.spef, scm_tx/scm_tx.v, scm_tx/scm_tx.spef |
| constraints | scm_MODE_CORNER.sdc, self-contained (every port delay and latency as a number) |
| power | scm.upf, bumps.csv |

## Open

- A clock stop that begins in the last three clk cycles before a ring access's access edge
  leaves the access to the first clk edges after clk runs again, after its op 3 response may
  have left (doc/interface.rst, "Where requests meet"). This is inherent in a synchronized
  handshake and is stated, not repaired. A ring reset while clk is stopped has no stated outcome,
  and the interface asks for clk running during a ring reset. At power-up ring_rst_n must be low
  by the time rst_n rises. Neither limit is tested (review H4, H5), nor are H6's orders.
- The new bench cases have known gaps: a repeated write of the same value cannot show "at most
  once"; the bench does not locate the three-cycle window; the boundary case uses one root at
  a = 0 and assumes one change of outcome over its offsets; the long-reset case catches the old
  bridge at -15 ns only 0.5 to 1 ns inside its edge (its 55 and 60 ns trials catch it
  independently); and the power-on race shows in about 1.4% of random starts, so signoff's
  gate-level runs rarely meet it and scripts/power_on.sh is the real check.
- The root-write sweep of release 2.2 reads the roots back in batches of up to 16 trials, so a
  later write or reset in the same batch could complete an earlier write that was dropped; only
  the stores' contents at the read-back are seen. It steps only slot 0 at position (0, 0), with
  a core reset of exactly 8 cycles, and the request always reaches the core 0.1 to 0.7 ns
  ahead of a clk edge. Register writes other than root writes are not stepped against a core
  reset edge by edge. ERROR[0] from a transmit write refused while the power controller is in
  RESET is not in that case's model.
- The read case with a clock stop tells mutant 100 apart at one stop edge per run (the
  acknowledge's edge), accepts op 3 at every stop, and the stale data it would see is always
  the zero of a write response.
- The bench cannot run at COLUMNS = 4: register_window_safe never opens a register window at
  T = 128. With a local change the new ring cases pass there, and conflicts, both backpressure
  runs, power and resets seeds 2 and 3 fail there as they did before.
- Utilization at placement is 53.6% of the L against the limit of 54%, about 90 um2 of cell
  area to spare (release 2.1: 53.8%). Any RTL change that adds cells must show its placed
  figure first (doc/plan.rst, "Estimates").
- A change to the RTL that synthesis removes (an assertion's flops) still changes ABC's
  mapping (24,057 cells against 23,969), and with it placement and the tree. C3 met a slow
  H-tree net and C4 three V1.S.2 pairs that the working run of the same function did not; the
  clock tree stage and the vias stage now repair both classes. Release 2.2's one-signal change
  gave 23,915 cells and release 2.3's three gates 24,006, and the vias stages of D2 and G2
  found no pair. The router does not know V1.S.2
  at all, and signoff's DRC reads 58 of the die's 289 windows; the kit's V1.S.2 rule run alone
  on C4's whole top GDS found three pairs before the vias stage and none after it, and none on
  D2's or G2's (a diagnosis outside the repository, not a sign-off).
- Scan stitching hangs the next flop's SI and its wire on every operand register's QN, which
  took the top's worst placed path from -2.7 to -120.3 ps (284 ps of slew on one QN) until the
  tree stage's repair mended it. The stitch order does not look at timing.
- Setup margins are small: +8.9 ps at the top and +5.8 ps in the partition (G2). The top's worst
  path runs from a receive operand register (u_rx.u_array.left_element[0][12]) into a MAC
  column's byte product (g_column[0].u_mac.byte_product[1][16]), the class of release 2.0's
  worst path, whose Booth multiplier's carry-save tree is mostly LVT; the other paths of G2
  were not classed again. The margin moves with any change of synthesis (+1.7 ps in release
  2.2). The operand registers launch about 35 ps after their capture registers at SS, and the
  useful-skew lever was dropped (review S2).
- The partition's hold input reaches the root store's gate enable with -8.5 ps after global
  route; the routed partition met it (worst +5.8 ps), and flat timing gives the same path more
  than 60 ps (review S4). The budget of 40% of the period stays as it was.
- Hold margins are small: +3.2 ps at FF inside the partition and in flat timing (tx_on FF), and
  +4.0 ps at the top (G2). All meet the bar, and hold repair works to 5 ps.
- The ECO stage's first round routes the whole design again on its guides, as every first
  round of flow/eco.tcl does.
- Four wrong designs pass the release 1.2 bench (runs/function.rst, "Release 1.2 bench"): a
  count one edge late or a clear that drops its own edge's count look, at the ports, like a
  ring access one edge away, which the interface allows; and at COLUMNS = 2 every hold edge
  repeats an odd step, so the hold clauses of the bank and window rules cannot be told apart.
- gain_ready is low from the edge at which the synchronized core reset takes hold, so no word
  is taken at that edge; coef_valid and ring_out_valid are likewise low from their reset's
  first edge (doc/interface.rst, "Resets"). Outside the gain train case, the bench still
  treats a word taken at the two edges before as possibly lost, although the interface note
  says which of them are written, and the reset's phase within a period changes nothing in
  its simulation without delays.
- The SRAM views are typical only, so paths through the memories, power and IR drop are
  estimates (doc/integration.rst, "Estimates"). The power goal is met on that estimate.
- The worst clock network pin is 70.6 ps at SS (the corner-turn SRAM's gate output) and 47.1 ps
  at TT (G2), so every clock network pin meets 60 ps at TT. Release 1.2's H-tree net
  clknet_4_7_0_clk (70.5 ps at SS) was rebuilt with the tree and cost no slack at 833 ps.
- The top's clock tree has 96 delay buffers in G2 (74 in D2, 147 in C4, 83 in release 1.2),
  since the SRAM gates are fed higher up the tree.
- Review finding P1: the tree stage reports the SRAM gates' enable slack but does not fail on
  it; sign-off judges it.
- Mutant survivors: at the top 21, 22, 25, 92, 96, 98 and 104, the logic that survived in
  release 2.0 under new numbers (runs/function.rst, "Release 2.2 bench" and "Release 2.3
  bench"), and at the partition
  7, 23 and 106, each with its reason in runs/function.rst. The partition's 24 is caught by the partition
  bench, which counts in ordinary runs but not at a release.
- Release 1.1's top views give the clk pin's max_clock_tree_path below its minimum, and its own
  views were not rewritten; handoff-check fails on such a view, and release 1.2's and 2.0's
  views write both register groups from the database.
- Review findings C10 (in scan_shift the flat run's port reference comes from 106 registers,
  because an OpenSTA session with scan_enable held passes no clock through the gates) and C12
  (the clock pin's budget covers its present place on the bottom edge, not its whole allowed
  range) stay open. Release 2.0 did not touch them (doc/design_review.rst).

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification (plan.rst), interface (interface.rst), design review (design_review.rst), hand-off views (handoff.rst), integration notes (integration.rst) |
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | the project's behavioural models of the three SRAM macros and of the kit cells that the RTL instantiates |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| tb/ | self-checking testbenches of the top (scm_tb.sv) and of the partition (scm_tx_tb.sv) |
| tests/ | generated vectors (see model/gen_cases.py), scan and VDD_TX-cut benches |
| constraints/ | SDC per mode and level, UPF |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks and the landing script |
| signoff/ | sign-off configurations, locked limits, pending list |
| runs/ | run table, run records, report excerpts and layout pictures |

## Tools

The project needs the tools installed on the build machine: `signoff` (the sign-off command,
whose SIGNOFF PASS alone counts as signed off), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every generated file and may be a
link to a cache folder.

## Build and sign-off

| command | what it does |
|---|---|
| `make final-scm` | both levels from RTL to GDS, each stage rerun only when its inputs' content changes (the top's stages hash the partition's views, not its stages); release 2.0 took about 20 minutes for the partition and 60 minutes for the top from floorplan on 8 cores; C2's `make -j2 signoff` of both levels from an empty build/ took 2 hours 28 minutes on 8 cores, C4's 1 hour 48 minutes (to its DRC failure), and D2's 2 hours 16 minutes on 7 cores beside another run; the vias stage routes again the nets of pin-access vias that the kit's deck forbids (about 11 minutes at the top when it finds any) |
| `make signoff`, `make signoff-scm_tx`, `make signoff-scm` | the signoff run of scm_tx and scm, then the own checks of scripts/own_checks.sh; passes only with SIGNOFF PASS and every own check passed. `SIGNOFF_FLAGS=--release` applies the release bars; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, in a run of its own |
| `make handoff`, `make handoff-check` | the hand-off views in build/handoff with a manifest, and their read-back and comparison with the routed database (doc/handoff.rst) |
| `scripts/tree_report.sh LEVEL` | clock arrival, skew and buffer counts of a routed level |
| `make scan-sim` | the shift simulation through all eight chains of both levels' stitched databases |
| `scripts/path_classes.py`, `scripts/stage_endpoints.tcl`, `scripts/slvt_trial.tcl`, `scripts/worst_paths.tcl` | the path class analysis of doc/plan.rst, "Release 2.0 speed grade": endpoints of a stage or of flat timing (ENDPOINTS_FILE of scripts/flat_timing.tcl) sorted into classes, the SLVT trial in the timer, and each level's worst flat path |

The own checks cover what signoff leaves out: the clamp check on the routed top, the VDD_TX-cut
simulation on the routed netlists, the static drop of both levels added, utilization over the
L, the SLVT share, the data nets' fanout, flat timing of both levels in every mode at SS and FF,
and the slew at every clock network pin of both levels against the SDCs' clock-path limit at
SS, TT and FF.
`python3 scripts/power_breakdown.py build` splits sign-off's power figures by group, unit,
SRAM and clock gate.

## Test

    scripts/ci.sh

This runs the model's tests, the four-state reset check, both resets from 512 random power-up
states (scripts/power_on.sh, also `make power-on`), signoff's lock, design, bench,
coverage and mutant groups at both levels, the flow through placement and scan stitching,
early sign-off on the placed databases and the floorplan check. `.ci/run` installs what it
needs and calls it.
