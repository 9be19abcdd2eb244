# Serandite-SCM

Serandite-SCM is the spatial correlation mixer of a channel emulator. For each of the 32
taps of an emulated 8x8 MIMO link it forms the channel matrix H = R G T from the fading
generator's gains G and interpolated transmit and receive roots T and R, and streams H to the
convolution engine. The transmit side sits in its own switched supply, VDD_TX, and a bypass
keeps coefficients flowing (H = R G) while that rail is off. The block is implemented in ASAP7
at 1.0625 GHz as two levels: the partition scm_tx and the top scm on an L-shaped outline.

**Status: the partition is signed off, the top is not.** The RTL was frozen at ade28ac and
changed once after the freeze (4e74a63), because the VDD_TX-cut simulation failed after
power-up (doc/plan.rst, "RTL freeze"). The outline is fixed at a 165 um square bounding box.
The clock tree was redesigned after the first full pass (doc/plan.rst, "Clock tree"; the
closure runs are in runs/closure.rst). The partition's run F8 gives SIGNOFF PASS with every
own check passed. The top's run T3 gives SIGNOFF FAIL on one check alone: setup misses by
3.7 ps at two endpoints in tx_on and tx_off at SS, which signoff/pending lists (with that
list, `signoff run --only slack` reads OPEN). Every other
check passes, clocks and electrical included. T3's own checks are given below. Both runs were
made from the build in /var/cache at flow d4158d0 (partition: flow 967fa42, see
runs/closure.rst); a whole `make signoff` from a clean checkout has not been run on this flow.

![routed top, run T3](runs/scm_final.png)

The routed top: the transmit partition scm_tx at the bottom left, the four gain banks above
it, the receive root store, working copies and corner-turn buffer around the inner corner, and
the notch at the top right left empty for the convolution engine's delay lines.

## Targets

Figures come from the run named beside each (runs/README.rst). F8 is the partition's eighth
whole run and T3 the top's third, both at RTL 4e74a63 with the new clock tree.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps (1.0625 GHz) | scm_tx +5.0 ps setup at SS; scm -3.7 ps at 2 of 8,511 endpoints | F8, T3 |
| hold | 8 ps uncertainty, SS and FF | scm_tx +4.0 ps at FF; scm +3.9 ps | F8, T3 |
| clock tree | top insertion about 350 ps, skew about 60 ps at SS, under 2,000 hold buffers | top 261 ps, 44.7 ps; partition 190 ps, 22.5 ps; 1,392 hold buffers over both levels at the default cap | F8, T3 |
| clock skew at port registers | 47 ps | scm_tx 10.4 ps; scm 19.3 ps | F8, T3 |
| clock pin slew | 60 ps at TT | scm_tx 19.8 ps; scm 20.3 ps | F8, T3 |
| tap period x columns | at most 512 cycles | 256 x 2 = 512 | T3 |
| tap latency above two tap periods | at most 24 cycles | 18 | T3 |
| SLVT share | at most 32% of cells | 0.34% over both levels | T3 |
| utilization over the L | 54% | 52.2% placed, 54.6% at the final layout | T3 |
| die area | fixed at RTL freeze | 27,225 um2 bounding box (L of 22,869 um2) | T3 |
| static IR drop | 0.4% scm_tx, 2% scm, 3% both levels added at 1.25 times the workload | scm_tx 0.369%; scm 1.26%; added 1.68% (VSS) | F8, T3 |
| power | | scm 86.8 mW, scm_tx 23.5 mW | F8, T3 |
| coverage, mutants | 90% lines and branches | 99.1%, 99.0%; mutants 27 of 30 and 14 of 20 at the top, 28 of 30 and 19 of 20 at the partition | T3, F8 |
| VDD_TX cut (own check) | no unknown in an always-on flop or output, bypass coefficients correct | passes on the routed netlists: 3,685 always-on flops monitored (512 from their first load), two cuts, 5,984 bypass coefficients during the cuts and 1,107 after the returns | T3 |
| sign-off | SIGNOFF PASS at both levels | scm_tx PASS; scm FAIL on slack alone | F8, T3 |

## Open

- The top is not signed off: setup at SS misses by 3.7 ps at two multiplier endpoints of the
  receive array in tx_on and tx_off. The launching register's leaf runs 25 ps after the mean,
  and a BUFx6f drives 56 multiplier inputs (58 fF). The routed top had +13 ps before the ECO,
  whose full reroute lost it. A scripted ECO on the routed top (split that net, or pull the
  late leaf in) is the next step.
- Own checks on T3 (scripts/own_checks.sh, run in two parts with ONLY beside the signoff run,
  build/checks_early and build/checks_late): clamps, IR total, utilization, SLVT share and
  the VDD_TX cut pass; clock-pin slew is not applicable (no SDC sets a clock-path transition
  limit); flat timing fails on the same two setup endpoints (-3.7 ps) and passes hold in
  every mode and corner. It is listed in signoff/pending.
- A clean `make signoff` has not been run on this flow. The partition's detailed-route and ECO
  stages changed after F8 (only where the router leaves a marker, which the partition never
  does), so make will route the partition again and rebuild the top's GDS stage.
- The top's H-tree drives some leaf buffers with 60 to 80 ps of input slew at SS (not a
  register clock pin; sign-off's 60 ps limit at TT holds at 20.3 ps), and its registers still
  spread 44.7 ps. A late branch is fed one level up only when it is more than 25 ps late.
- The partition's SRAM views are typical only, so paths through the memories are estimates.
- Release 1.0 (hand-off views from a signed-off build, integration notes refreshed) waits for
  a signed-off top. `make handoff` and `make handoff-check` have not been run on T3.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification (plan.rst), interface (interface.rst), design review (design_review.rst), hand-off views (handoff.rst), integration notes (integration.rst) |
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | the project's behavioural models of the three SRAM macros and of the kit cells that the RTL instantiates |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| tb/ | top-level self-checking testbench |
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
| `make final-scm` | both levels from RTL to GDS, each stage rerun only when its inputs' content changes (the top's stages hash the partition's views, not its stages); about 2.5 hours on 8 cores |
| `make signoff`, `make signoff-scm_tx`, `make signoff-scm` | the signoff run, then the own checks of scripts/own_checks.sh; passes only with SIGNOFF PASS and every own check passed. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make handoff`, `make handoff-check` | the hand-off views in build/handoff with a manifest, and their read-back and comparison with the routed database (doc/handoff.rst) |
| `scripts/tree_report.sh LEVEL` | clock arrival, skew and buffer counts of a routed level |
| `make scan-sim` | the shift simulation through all eight chains |

The own checks cover what signoff leaves out: the clamp check on the routed top, the VDD_TX-cut
simulation on the routed netlists, the static drop of both levels added, utilization over the
L, the SLVT share, clock-pin slew (not applicable, since no SDC sets a clock-path transition
limit) and flat timing of both levels in every mode at SS and FF.

## Test

    scripts/ci.sh

This runs the model's tests, the four-state reset check, signoff's lock, design, bench,
coverage and mutant groups at both levels, the flow through placement and scan stitching,
early sign-off on the placed databases and the floorplan check. `.ci/run` installs what it
needs and calls it.
