# Serandite-SCM

Serandite-SCM is the spatial correlation mixer of a channel emulator. For each of the 32
taps of an emulated 8x8 MIMO link it forms the channel matrix H = R G T from the fading
generator's gains G and interpolated transmit and receive roots T and R, and streams H to the
convolution engine. The transmit side sits in its own switched supply, VDD_TX, and a bypass
keeps coefficients flowing (H = R G) while that rail is off. The block is implemented in ASAP7
at 1.0625 GHz as two levels: the partition scm_tx and the top scm on an L-shaped outline.

**Status: not signed off.** See "Targets" for what is closed and open.

Layout picture: to follow with the first placed top (runs/).

## Targets

Figures are filled in from the run named beside each; a dash means not measured yet.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps (1.0625 GHz) | - | - |
| ring clock | 5 ns | - | - |
| tap period x columns | at most 512 cycles | - | - |
| tap latency above two tap periods | at most 24 cycles | - | - |
| SLVT share | at most 32% of cells | - | - |
| utilization over the L | 54% | - | - |
| static IR drop, both levels added | at most 3% | - | - |
| sign-off | SIGNOFF PASS at both levels | - | - |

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

    make test
