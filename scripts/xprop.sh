#!/bin/bash
# Four-state RTL simulation in Icarus: no control output is unknown after reset.
set -euo pipefail
cd "$(dirname "$0")/.."
work=${XPROP_DIR:-build/xprop}
mkdir -p $work
files=$(jq -r '.files[]' design.json)
iverilog -g2012 -o $work/xprop.vvp -s xprop_tb sim/fakeram_256x64.v sim/fakeram7_256x32.v \
  sim/fakeram7_128x64.v sim/asap7_cells.v ${RTL_FILES:-$files} tests/xprop/xprop_tb.sv > $work/compile.log 2>&1 \
  || { cat $work/compile.log; echo "xprop: compile failed"; exit 1; }
vvp -n $work/xprop.vvp > $work/sim.log 2>&1 || true
cat $work/sim.log | grep XPROP
grep -q "^XPROP PASS" $work/sim.log
