# Serandite-SCM

Serandite-SCM is the spatial correlation mixer of a channel emulator. For each of the 32
taps of an emulated 8x8 MIMO link it forms the channel matrix H = R G T from the fading
generator's gains G and interpolated transmit and receive roots T and R, and streams H to the
convolution engine. The transmit side sits in its own switched supply, VDD_TX, and a bypass
keeps coefficients flowing (H = R G) while that rail is off. The block is implemented in ASAP7
at 1.0625 GHz as two levels: the partition scm_tx and the top scm on an L-shaped outline.

**Status: release 1.0, signed off at both levels.** Release 1.0 is the build of commit
22c8893, made by make in a fresh clone from an empty build/ (runs/release.rst, run R1).
`signoff run --release` gives SIGNOFF PASS at scm_tx and at scm, every own check passes at
both levels, and the pending list is empty. A single `make signoff SIGNOFF_FLAGS=--release`
from an empty build of 5553e2b repeated it, with the same databases. Later commits add records, docs and a partition
bench that the release does not count. One later commit (346a0c5) changes how the detailed
route and ECO stages start their sessions, and rebuilding both levels with it gave routed,
ECO and final databases equal byte for byte to the release's (runs/release.rst, "After the
release"). The RTL was frozen at ade28ac and changed once after the freeze (4e74a63), because
the VDD_TX-cut simulation failed after power-up (doc/plan.rst, "RTL freeze"). The hand-off
views come from the same build (`make handoff`, doc/handoff.rst), and the integration notes
(doc/integration.rst) give its pin map, clock insertion and power sequence.

![routed top, release 1.0](runs/scm_final.png)

The routed top: the transmit partition scm_tx at the bottom left, the four gain banks above
it, the receive root store, working copies and corner-turn buffer around the inner corner, and
the notch at the top right left empty for the convolution engine's delay lines.

## Targets

Figures come from the release run R1 (runs/release.rst) unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps (1.0625 GHz) | setup +5.0 ps at SS (scm_tx), +11.3 ps (scm) | R1 |
| hold | 8 ps uncertainty, SS and FF | +4.0 ps at FF (scm_tx), +3.5 ps (scm) | R1 |
| clock tree | top insertion about 350 ps, skew about 60 ps at SS, under 2,000 hold buffers | top 261 ps, 44.7 ps; partition 190 ps, 22.5 ps; 1,397 hold buffers over both levels at the default cap | R1 |
| clock skew at port registers | 47 ps | scm_tx 10.4 ps; scm 19.3 ps | R1 |
| clock pin slew | 60 ps at TT | scm_tx 19.8 ps; scm 20.3 ps | R1 |
| tap period x columns | at most 512 cycles | 256 x 2 = 512 | R1 |
| tap latency above two tap periods | at most 24 cycles | 18 | R1 |
| SLVT share | at most 32% of cells | 0.34% over both levels | R1 |
| utilization over the L | 54% | 52.2% placed, 54.6% at the final layout (judged at placement, doc/plan.rst) | R1 |
| die area | fixed at RTL freeze | 27,225 um2 bounding box (L of 22,869 um2) | R1 |
| static IR drop | 0.4% scm_tx, 2% scm, 3% both levels added at 1.25 times the workload | scm_tx 0.369%; scm 1.26%; added 1.68% (VSS) | R1 |
| power | | scm 86.8 mW, scm_tx 23.5 mW | R1 |
| coverage, mutants | 90% lines and branches | 99.1%, 99.0%; mutants 27 of 30 and 14 of 20 at the top, 28 of 30 and 19 of 20 at the partition by the top's bench (29 of 30 with the partition bench, build/sx_extra) | R1 |
| VDD_TX cut (own check) | no unknown in an always-on flop or output, bypass coefficients correct | passes on the routed netlists: 3,685 always-on flops monitored (512 from their first load), two cuts, 5,984 bypass coefficients during the cuts and 1,107 after the returns | R1 |
| clamps (own check) | every scm_tx output clamped outside the partition | passes: 74 outputs, each through its own AND2 clamp outside the partition | R1 |
| flat timing (own check) | both levels together in every mode at SS and FF | passes: worst setup +5.0 ps, worst hold +1.0 ps (scan_shift FF) | R1 |
| sign-off | SIGNOFF PASS at both levels | PASS at scm_tx and scm, with --release | R1 |

## Release 1.0

Changes since the first full pass (T2 at ade28ac, SIGNOFF FAIL at the top on slack, clocks
and electrical):

- A new clock tree at both levels (doc/plan.rst, "Clock tree"): clock gates copied to groups
  of 16 registers, leaf groups, pin buffers, SRAM taps ahead of the mean and balance by delay
  buffers. The top's insertion fell from 534 to 261 ps and its skew from 171 to 44.7 ps, and
  hold repair from 6,662 buffers to 1,397 over both levels.
- Buffer trees for scan_enable and scan_mode, which clear the electrical check.
- RTL 4e74a63: the partition gets steps only for transmit taps, so no always-on register takes
  a partition output that can be unknown after a power-up.
- Flat timing from one port reference, the top's own register (doc/plan.rst).
- ECO rounds on the routed database: a round that leaves a violation starts another, which
  reroutes only the nets it touched (runs/closure.rst).
- A partition bench (tb/scm_tx_tb.sv, an extra bench after the release commit) that catches a
  mutant the top's bench cannot see.
- After the release, detailed route and ECO run their sessions one after another
  (flow/sessions.sh) instead of nesting them, which took the top's ECO from 37 GB held at once
  to one session's 15 GB.

## Hand-off views

`make handoff` gathers the views in build/handoff with a manifest of checksums, and `make
handoff-check` reads them back and compares the top's Liberty views with the routed database
(doc/handoff.rst). The release's manifest and check results are in runs/release.rst.

| view | files |
|---|---|
| layout | scm.gds (partition merged), scm_tx/scm_tx.gds |
| abstract | scm.lef (notch open on every layer), scm_tx/scm_tx.lef |
| timing | scm_MODE_CORNER.lib for tx_on, tx_off and scan_shift at SS, TT and FF; the partition's tx_on and scan_shift views |
| netlist and parasitics | scm.v, scm.spef, scm_tx/scm_tx.v, scm_tx/scm_tx.spef |
| constraints | scm_MODE_CORNER.sdc, self-contained (every port delay and latency as a number) |
| power | scm.upf, bumps.csv |

## Open

- The partition's SRAM views are typical only, so paths through the memories, power and IR
  drop are estimates (doc/integration.rst, "Estimates").
- The top's H-tree drives some leaf buffers with 60 to 80 ps of input slew at SS. These are
  not register clock pins, and sign-off's 60 ps limit at TT holds at 20.3 ps.
- The receive array's worst setup paths start behind a leaf that runs about 20 ps after the
  top's mean and cross one BUFx6f that drives 53 to 56 multiplier inputs. They meet timing
  with 11.3 ps after the ECO's second round (runs/release.rst, "Worst paths"), but no stage
  splits such nets before routing.
- In scan_shift the flat run's port reference comes from 106 registers, because an OpenSTA
  session with scan_enable held passes no clock through the gates (review finding C10).
- Mutant survivors: at the top 22, 21, 25, 92, 94, 96, 97, 102 and 111, and at the partition
  6 and 106, each with its reason in runs/function.rst. The partition's survivor 23 is caught
  by the partition bench, which counts in ordinary runs but not at a release.
- The bench checks at COLUMNS = 2 only.
- Review findings C10 (the scan_shift reference above) and C12 (the clock pin's budget covers
  its present place on the bottom edge, not its whole allowed range) stay open
  (doc/design_review.rst).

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
| `make final-scm` | both levels from RTL to GDS, each stage rerun only when its inputs' content changes (the top's stages hash the partition's views, not its stages); about two hours on 8 cores (release 1.0: partition 31 minutes, top about 85 minutes from floorplan) |
| `make signoff`, `make signoff-scm_tx`, `make signoff-scm` | the signoff run, then the own checks of scripts/own_checks.sh; passes only with SIGNOFF PASS and every own check passed. `SIGNOFF_FLAGS=--release` applies the release bars; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, in a run of its own |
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
