#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
work=${POWER_ON_DIR:-build/power_on}
seeds=${POWER_ON_SEEDS:-512}
mkdir -p $work
rm -f $work/seed*.log

# BUILD
# Every variable without an initial value, flops and memories included, takes a random
# value at time 0 when the run asks for it with +verilator+rand+reset+2.
files=$(jq -r '.files[]' design.json)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module scm_tb -Mdir $work/obj --timescale 1ns/1ps sim/fakeram_256x64.v sim/fakeram7_256x32.v \
  sim/fakeram7_128x64.v sim/asap7_cells.v ${RTL_FILES:-$files} tb/scm_tb.sv > $work/build.log 2>&1 \
  || { tail -n 20 $work/build.log; echo "POWER-ON FAIL: build failed"; exit 1; }

# RUNS
failed=()
passed=0
for seed in $(seq 1 $seeds); do
  log=$work/seed$seed.log
  if $work/obj/Vscm_tb +test=power_on +period_ns=0.833 +verilator+rand+reset+2 +verilator+seed+$seed > $log 2>&1 \
     && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $log \
     && [ "$(grep -v '^- ' $log | tail -n 1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed+=($seed)
  fi
done

if [ $passed -gt 0 ] && [ ${#failed[@]} -eq 0 ]; then
  echo "POWER-ON PASS: $passed random power-up states"
  exit 0
fi
echo "POWER-ON FAIL: ${#failed[@]} of $seeds random power-up states (seeds ${failed[*]:-none})"
exit 1
