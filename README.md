# Serandite-SCM

Serandite-SCM is the spatial correlation mixer of a channel emulator. For each of the 32
taps of an emulated 8x8 MIMO link it forms the channel matrix H = R G T from the fading
generator's gains G and interpolated transmit and receive roots T and R, and streams H to the
convolution engine. The transmit side sits in its own switched supply, VDD_TX, and a bypass
keeps coefficients flowing (H = R G) while that rail is off. The block is implemented in ASAP7
at 1.0625 GHz as two levels: the partition scm_tx and the top scm on an L-shaped outline.

**Status: not signed off.** Both levels are placed at full size and meet setup at SS after
placement; the bench, coverage, mutants and gate-level runs pass. The partition scm_tx has
been taken to GDS through make and judged by a whole `signoff run`: SIGNOFF OPEN, with the
power-grid DRC, three unbuffered input ports and the missing run record on the pending
list. The top has not been routed at the current RTL, so its
full run has not been made. See runs/fullpass-scm_tx.rst.

![placed top, run P4](runs/scm_place.png)

The placed top (run P4, RTL 8cdc654): the transmit partition scm_tx at the bottom left, the
four gain banks above it, the corner-turn and receive working copies around the inner corner,
and the notch at the top right left empty for the convolution engine's delay lines.

## Targets

Figures come from the run named beside each (runs/README.rst); a dash means not measured
yet. P4 and the function groups are from commit 8cdc654; F1 is the first full pass of scm_tx
at the same RTL.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps (1.0625 GHz) | scm_tx routed and extracted: +13.6 ps setup at SS; scm placed, ideal clocks: +24.5 ps | F1, P4 |
| hold | 8 ps uncertainty, SS and FF | scm_tx routed: +9.8 ps at FF; scm not measured | F1 |
| ring clock | 5 ns | constrained; no slack figure yet | early |
| tap period x columns | at most 512 cycles | 256 x 2 = 512 | bench workload |
| tap latency above two tap periods | at most 24 cycles | 18 | bench workload |
| SLVT share | at most 32% of cells | 4.2% of the top's cells at synthesis | P4 |
| utilization over the L | 54% | 52.5% (partition rectangle 55.8%) | P4 |
| static IR drop, both levels added | at most 3% (2.0% scm, 0.4% scm_tx at the workload) | scm_tx 0.379%; scm not measured | F2 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.0%, 98.9%; 28 of 30 and 15 of 20 | function |
| sign-off | SIGNOFF PASS at both levels | scm_tx SIGNOFF OPEN (drc, port buffers, record pending); scm not run at the current RTL | F2 |

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification (plan.rst), interface (interface.rst), design review (design_review.rst) |
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | the project's behavioural models of the three SRAM macros and of the kit cells that the RTL instantiates |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| tb/ | top-level self-checking testbench |
| tests/cases/ | generated vectors (see model/gen_cases.py) |
| constraints/ | SDC per mode and level, UPF |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | sign-off configurations and locked limits |
| runs/ | run table, run records and report excerpts |

## Tools

The project needs the tools installed on the build machine: `signoff` (the sign-off command,
whose SIGNOFF PASS alone counts as signed off), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every generated file and may be a
link to a cache folder.

## Test

    scripts/ci.sh

This runs the model's tests, the four-state reset check, signoff's lock, design, bench,
coverage and mutant groups at both levels, the flow through placement and scan stitching,
early sign-off on the placed databases and the floorplan check. `.ci/run` installs what it
needs and calls it. The full flow to GDS and sign-off is `make signoff-scm` (hours).
