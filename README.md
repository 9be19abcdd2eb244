# Serandite-SCM

Serandite-SCM is the spatial correlation mixer of a channel emulator. For each of the 32
taps of an emulated 8x8 MIMO link it forms the channel matrix H = R G T from the fading
generator's gains G and interpolated transmit and receive roots T and R, and streams H to the
convolution engine. The transmit side sits in its own switched supply, VDD_TX, and a bypass
keeps coefficients flowing (H = R G) while that rail is off. The block is implemented in ASAP7
at 1.0625 GHz as two levels: the partition scm_tx and the top scm on an L-shaped outline.

**Status: release 2.0 (the 1.2 GHz speed grade, 833 ps) in progress; release 1.2 signed off
(run E2, commit 652483c).** Release 1.2 adds the HELD_WORDS register at ring address 0x008,
which counts the gain words that the bank arbiter held back, and reads revision 0x02 in ID
(doc/interface.rst, "Held words"). It was made as an ECO on release 1.1's routed top. Release
2.0 folds release 1.2's patches into the base: rtl/ and model/ now hold release 1.2's patched
sources, tb/scm_tb.sv is release 1.2's bench, and release 1.2's patches, its ECO stage
(flow/function_eco.*) and its configuration scm_eco have left main. They are at commit 080e7bc,
and a clone of 080e7bc without the locked limits beside it rebuilds release 1.2 exactly with
`make signoff`, as run E2 did (runs/release12.rst).

Run E2 (runs/release12.rst) is one `make -j2 signoff SIGNOFF_FLAGS=--record` in a fresh clone
of 652483c with an empty build/: it rebuilt release 1.1's partition and top, ran the ECO and
gave SIGNOFF PASS with every own check at scm_tx, scm and scm_eco (the ECO's own
configuration), and left runs/signoff.csv unchanged, so the record commit is ce0f18a. `signoff
run --release` then passed at all three configurations on E2's build at 652483c (28, 30 and 31
checks), and so did `make scan-sim`, `make xprop-eco` and `make handoff-check`. E2's figures
equal those of the earlier build E1, which had made the ECO on release 1.1's databases copied
from run R2, and its final DEFs equal E1's byte for byte.

Release 1.1 (commit 0f61af3, run R2) stays signed off as before: one `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone from an empty build/ gave SIGNOFF PASS at scm_tx and
scm with every own check, and `signoff run --release` passes at both levels.

![routed top, release 1.1](runs/scm_final.png)

The routed top (R2): the transmit partition scm_tx at the bottom left, the four gain banks
above it, the receive root store, working copies and corner-turn buffer around the inner
corner, and the notch at the top right left empty for the convolution engine's delay lines.

## Targets

| target | specification | release 1.0 (R1, 22c8893) | release 1.1 (R2, 0f61af3) | release 1.2 (E2, 652483c, ECO on release 1.1) |
|---|---|---|---|---|
| core clock | 941 ps (1.0625 GHz), 5% OCV, 28 ps setup uncertainty | setup +5.0 ps at SS (scm_tx), +11.3 ps (scm) | +15.9 ps (scm_tx), +9.1 ps (scm) | +15.9 ps (scm_tx, release 1.1's), +10.6 ps (scm_eco) |
| hold | 8 ps uncertainty, SS and FF | +4.0 ps at FF (scm_tx), +3.5 ps (scm) | +1.0 ps (scm_tx), +3.4 ps (scm) | +1.0 ps (scm_tx), +4.9 ps (scm_eco) |
| power at the sustained workload (TT) | scm at most 73.8 mW (goal of release 1.1) | scm 86.8 mW, scm_tx 23.5 mW | scm 61.2 mW, scm_tx 16.6 mW | scm_eco 61.3 mW |
| clock tree | top insertion about 350 ps, skew about 60 ps at SS, under 2,000 hold buffers | top 261 ps, 44.7 ps; partition 190 ps, 22.5 ps; 1,397 hold buffers | top 262 ps, 46.8 ps; partition 190 ps, 24.6 ps; 1,319 hold buffers | top 262 ps, 51.8 ps (the new counter behind its gate is the latest sink); 1,319 + 15 hold buffers |
| clock skew at port registers | 47 ps | scm_tx 10.4 ps; scm 19.3 ps | scm_tx 12.3 ps; scm 25.7 ps | scm_eco 25.8 ps |
| clock pin slew | 60 ps at TT | scm_tx 19.8 ps; scm 20.3 ps | scm_tx 19.6 ps; scm 22.1 ps | scm_eco 22.0 ps |
| clock network slew (own check, review R-1) | 85 ps at every tree pin, every mode and corner | not set (worst 70.5 ps at SS, read later) | 70.5 ps (tx_on SS), 9 of 9 runs | 70.5 ps (tx_on SS), 9 of 9 runs |
| data net fanout (review R-2) | 32 loads | 53 to 56 on the receive array's worst paths | no data net over 32 at either level | no data net over 32 loads on the ECO's final top |
| tap period x columns | at most 512 cycles | 256 x 2 = 512 | 512 | 512 |
| tap latency above two tap periods | at most 24 cycles | 18 | 18 | 18 |
| SLVT share | at most 32% of cells | 0.34% over both levels | 0.52% | 0.54% |
| utilization over the L | 54% | 52.2% placed, 54.6% final | 52.3% placed, 55.0% final (judged at placement, doc/plan.rst) | 52.3% placed (release 1.1's placement), 55.1% final |
| die area | fixed at RTL freeze | 27,225 um2 bounding box (L of 22,869 um2) | the same | the same |
| static IR drop | 0.4% scm_tx, 2% scm, 3% both levels added at 1.25 times the workload | scm_tx 0.369%; scm 1.26%; added 1.68% | scm_tx 0.235%; scm 0.80%; added 1.13% | scm_eco 0.80%; added 1.13% |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 99.1%, 99.0%; 27 of 30 and 14 of 20 (top), 28 of 30 and 19 of 20 (partition) | 99.1%, 99.0%; 27 of 30 and 14 of 20 (top), 27 of 30 and 19 of 20 (partition, own bench) | 99.1%, 99.0%; 27 of 30 and 15 of 20 (scm_eco) |
| VDD_TX cut (own check) | no unknown in an always-on flop or output, bypass coefficients correct | passes, 3,685 flops, two cuts | passes, 3,685 flops, two cuts, 5,984 bypass coefficients in the cuts | passes, 3,703 flops, two cuts, 5,984 bypass coefficients in the cuts |
| clamps (own check) | every scm_tx output clamped outside the partition | passes, 74 outputs | passes, 74 outputs | passes, 74 outputs |
| flat timing (own check) | both levels together in every mode at SS and FF | worst setup +5.0 ps, hold +1.0 ps | worst setup +9.1 ps, hold +1.0 ps | worst setup +10.6 ps, hold +1.0 ps |
| sign-off | SIGNOFF PASS at both levels | PASS with --release | PASS with --release | PASS with --release at scm_tx, scm and scm_eco (E2, one make signoff from an empty build/) |

## Release 1.2

Release 1.2 is a functional ECO on release 1.1's routed top (doc/plan.rst, "Release 1.2 ECO";
run record runs/release12.rst; layout runs/scm_eco.png with the ECO's cells marked):

- HELD_WORDS at 0x008 counts every gain word that the arbiter did not write at the earliest
  edge the port allows, saturates at 0xFFFF and is cleared by a write; ID[7:0] reads 0x02. The
  gain rules are now stated in reader steps, so that hold cycles are covered (review E1).
- eco/ holds the RTL, model and testbench patches and the list of registers that the patch is
  expected to change. scripts/eco_sources.sh applies them to a copy under build/eco/src; a
  patch that no longer applies exactly stops the build.
- synth-scm_eco synthesizes the copy with flow/synth.tcl. flow/function_eco.tcl and
  flow/function_eco.py then compare the patched synthesis with release 1.1's routed top on random register states, match
  registers by function (98 of them have other names after resynthesis), prove with z3 every
  register input taken as unchanged (4,540) and every existing net reused in the patch (25),
  copy the changed cones in, remove the gates that nothing reads any more, clock the new flops
  from ungated leaves, splice them into chains 3 to 6, legalize them with every old cell
  locked and route the touched nets. flow/eco.tcl and flow/final.tcl then run unchanged in
  build/scm_eco.
- signoff/scm_eco.toml judges the ECO with the top's limits (signoff/scm_eco.limits.toml), the
  patched synthesis for equivalence, a [frozen] table against release 1.1's final top
  (generated by scripts/eco_frozen.py) and its own goals.

| ECO figure (E2, equal to E1) | value | goal |
|---|---|---|
| registers with a new next state | response_data[15:0], response_done, error[3] | the list in eco/changes.txt |
| registers and gates added | input_new, word_held, held_count[15:0], one ICGx8DC | the same list |
| cells added | 169 (149 by the patch, 20 by the repair round) | at most 304, twice the 152 estimated |
| cells removed, resized, moved | 56, 2, 0 | no cell moved but those resized |
| nets rerouted | 271 by the patch; the repair round routed the whole design again on its guides, and 11,579 nets differ from release 1.1 | no goal |
| setup / hold at the ECO stage | +3.6 / -10.2 ps after the patch, +10.6 / +4.9 ps after one repair round | met |
| scan chains 3 to 6 | 852, 852, 851, 851 flops | within one flop of each other |
| equivalence with the patched synthesis, RTL comparison | pass (signoff equiv and rtl) | pass |

Release 1.1 stays buildable two ways: `make final-scm signoff-scm_tx signoff-scm` at any later
commit rebuilds release 1.1's databases unchanged, since its stages and inputs are untouched,
and a clone at 0f61af3 with an empty build/ rebuilds release 1.1 exactly as released, with
`make signoff SIGNOFF_FLAGS=--release` (runs/release11.rst).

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
commit's runs/signoff.csv (runs/release.rst).

## Hand-off views

`make handoff` gathers the views in build/handoff with a manifest of checksums, and `make
handoff-check` reads them back and compares the top's Liberty views with the routed database
(doc/handoff.rst). The views come from the ECO's database (release 1.2); `HANDOFF_TOP=build/scm`
gives release 1.1's. Release 1.2's check results are in runs/release12.rst (E2) and release
1.1's manifest and results in runs/release11.rst.

| view | files |
|---|---|
| layout | scm.gds (partition merged), scm_tx/scm_tx.gds |
| abstract | scm.lef (notch open on every layer), scm_tx/scm_tx.lef |
| timing | scm_MODE_CORNER.lib for tx_on, tx_off and scan_shift at SS, TT and FF; the partition's tx_on and scan_shift views |
| netlist and parasitics | scm.v, scm.spef, scm_tx/scm_tx.v, scm_tx/scm_tx.spef |
| constraints | scm_MODE_CORNER.sdc, self-contained (every port delay and latency as a number) |
| power | scm.upf, bumps.csv |

## Open

- Four wrong designs pass the release 1.2 bench (runs/function.rst, "Release 1.2 bench"): a
  count one edge late or a clear that drops its own edge's count look, at the ports, like a
  ring access one edge away, which the interface allows; and at COLUMNS = 2 every hold edge
  repeats an odd step, so the hold clauses of the bank and window rules cannot be told apart.
- The bench found that the interface note did not say whether the gain port takes a word at
  the edge at which the synchronized core reset takes hold. The RTL takes it and loses it, the
  bench treats it as lost, and the note now says so ("Resets"). The release 1.1 RTL is frozen,
  so the behaviour stays.
- The new counter's gate hangs on an existing leaf, which makes held_count the top's latest
  clk sink (297 ps at SS in tx_off, 6.5 ps after release 1.1's) and the skew 51.8 ps (46.8 ps).
- The ECO's first repair round routes the whole design again on its guides, as every first
  round of flow/eco.tcl does, so 11,579 nets differ from release 1.1's although the patch
  itself touched 271.

- The SRAM views are typical only, so paths through the memories, power and IR drop are
  estimates (doc/integration.rst, "Estimates"). The power goal is met on that estimate.
- One H-tree net (clknet_4_7_0_clk) sets its leaf inputs' slew by its wire, 70.5 ps at SS and
  66.6 ps at TT. It meets the 85 ps limit, but not 60 ps at TT; these are not register clock
  pins, which sign-off holds to 60 ps at TT (22.1 ps).
- The receive array's worst setup path (+9.1 ps) launches late and is captured early by the
  tree, about 60 ps apart at SS with the derate (runs/release11.rst, "Worst paths").
- The top's clock tree has 83 delay buffers against 38 in release 1.0, since the SRAM gates
  are fed higher up the tree; they cost about 0.3 mW.
- The partition's hold slack is +1.0 ps at FF, against +4.0 ps in release 1.0.
- Review finding P1: the tree stage reports the SRAM gates' enable slack but does not fail on
  it; sign-off judges it.
- In scan_shift the flat run's port reference comes from 106 registers, because an OpenSTA
  session with scan_enable held passes no clock through the gates (review finding C10).
- Mutant survivors: at the top 21, 22, 25, 92, 94, 96, 97, 102 and 111, and at the partition
  7, 23 and 106, each with its reason in runs/function.rst. The partition's 23 is new with the
  SRAM clock gates: a gated macro keeps its read data through a hold cycle, so the hold
  cycle's repeated read is redundant and no test at the ports can see its loss. The
  partition's 24 is caught by the partition bench, which counts in ordinary runs but not at a
  release.
- The bench checks at COLUMNS = 2 only.
- Release 1.1's top views give the clk pin's max_clock_tree_path below its minimum at SS and
  TT in tx_on and scan_shift (95 against 230 ps at SS), because write_timing_model writes only
  the partition pin's arrival for the partition's registers. Release 1.2's views write both
  groups from the database, and handoff-check now fails on such a view (16 findings on
  release 1.1's views); release 1.1's own views were not rewritten.
- Review findings C10 (the scan_shift reference above) and C12 (the clock pin's budget covers
  its present place on the bottom edge, not its whole allowed range) stay open; release 1.1
  did not touch them (doc/design_review.rst).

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
| eco/ | release 1.2's patches to the RTL, model and testbench, and the registers the ECO must change |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the release 1.2 ECO stage |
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
| `make final-scm` | both levels from RTL to GDS, each stage rerun only when its inputs' content changes (the top's stages hash the partition's views, not its stages); release 1.1 took 17 minutes for the partition and 45 minutes for the top from floorplan on 8 cores; E2's `make -j2 signoff` of all three configurations from an empty build/ took 2 hours 22 minutes on 15 cores |
| `make signoff`, `make signoff-scm_tx`, `make signoff-scm` | the signoff run of scm_tx, scm and scm_eco, then the own checks of scripts/own_checks.sh; passes only with SIGNOFF PASS and every own check passed. `SIGNOFF_FLAGS=--release` applies the release bars; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, in a run of its own |
| `make handoff`, `make handoff-check` | the hand-off views in build/handoff with a manifest, and their read-back and comparison with the routed database (doc/handoff.rst) |
| `scripts/tree_report.sh LEVEL` | clock arrival, skew and buffer counts of a routed level |
| `make scan-sim` | the shift simulation through all eight chains, of release 1.1's stitched databases and then of the ECO's final netlist (`make scan-sim-eco`) |
| `make final-scm_eco`, `make signoff-scm_eco` | the release 1.2 ECO (patched sources, synthesis, patch stage, repair rounds, fill and GDS in build/scm_eco) and its sign-off with the own checks |
| `make eco-record` | writes signoff/scm_eco.frozen.toml and runs/scm_eco.png from the final databases (generated files, committed) |
| `make model-eco`, `make xprop-eco` | the patched model's tests and the four-state check of the patched RTL |

The own checks cover what signoff leaves out: the clamp check on the routed top, the VDD_TX-cut
simulation on the routed netlists, the static drop of both levels added, utilization over the
L, the SLVT share, flat timing of both levels in every mode at SS and FF, and the slew at
every clock network pin of both levels against the SDCs' clock-path limit at SS, TT and FF.
`python3 scripts/power_breakdown.py build` splits sign-off's power figures by group, unit,
SRAM and clock gate.

## Test

    scripts/ci.sh

This runs the model's tests, the four-state reset check, signoff's lock, design, bench,
coverage and mutant groups at both levels and for the release 1.2 patch (with its model tests
and four-state check), the flow through placement and scan stitching,
early sign-off on the placed databases and the floorplan check. `.ci/run` installs what it
needs and calls it.
