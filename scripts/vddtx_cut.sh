#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=${VDDTX_CUT_DIR:-build/vddtx_cut}
mkdir -p "$work"

# NETLISTS
# TOP_NETLIST and PARTITION_NETLIST name a netlist or a database to write one from, such
# as build/scm/final.odb and build/scm_tx/final.odb. The synthesized netlists are the default.
netlist() {
  local source=$1
  local name=$2
  if [ ! -f "$source" ]; then
    echo "vddtx_cut: FAIL, $source does not exist" >&2
    return 1
  fi
  if [[ "$source" == *.odb ]]; then
    echo "read_db $source; write_verilog $work/$name.v" > "$work/write_$name.tcl"
    openroad -no_init -no_splash -threads 1 -exit "$work/write_$name.tcl" > "$work/write_$name.log" 2>&1 || {
      echo "vddtx_cut: FAIL, no netlist written from $source (log in $work/write_$name.log)" >&2
      return 1
    }
    echo "$work/$name.v"
  else
    echo "$source"
  fi
}

top_netlist=$(netlist "${TOP_NETLIST:-build/scm/1_synth.v}" scm)
partition_netlist=$(netlist "${PARTITION_NETLIST:-build/scm_tx/1_synth.v}" scm_tx)

# MODELS, VECTORS AND PROBES
scripts/sim_cells.sh "$work/asap7_models.v"
python3 tests/vddtx_cut/gen_vectors.py "$work/vectors"
python3 tests/vddtx_cut/gen_probes.py "$top_netlist" "$partition_netlist" "$work/asap7_models.v" \
  "$work/probes.svh" | tee "$work/probes.log"

# RUN
iverilog -g2012 -I "$work" -o "$work/vddtx_cut.vvp" -s vddtx_cut_tb tests/vddtx_cut/vddtx_cut_tb.sv \
  "$work/asap7_models.v" sim/fakeram_256x64.v sim/fakeram7_256x32.v sim/fakeram7_128x64.v \
  "$partition_netlist" "$top_netlist" > "$work/compile.log" 2>&1 || {
  grep -v 'ifnone with an edge-sensitive path' "$work/compile.log" | tail -n 20
  echo "vddtx_cut: FAIL, the bench does not compile with $top_netlist and $partition_netlist"
  exit 1
}

start=$(date +%s)
vvp -n "$work/vddtx_cut.vvp" "+work=$work" > "$work/sim.log" 2>&1 || true
grep '^vddtx_cut:' "$work/sim.log" || true
echo "vddtx_cut: simulation took $(( $(date +%s) - start )) s"

# COUNTS
# Every count must be printed, and the monitored and never-known flops must add up to the
# always-on state outputs found in the netlist.
count() {
  local value
  value=$(sed -nE "s/^$1 (.*[ (])?([0-9]+) $2([,(]| *$).*/\2/p" "$3" | tail -n 1)
  if ! [[ $value =~ ^[0-9]+$ ]]; then
    echo "vddtx_cut: FAIL, no count of \"$2\" in $3" >&2
    return 1
  fi
  echo "$value"
}

always_on=$(count gen_probes: "always-on state outputs" "$work/probes.log")
monitored=$(count vddtx_cut: "always-on monitored" "$work/sim.log")
late=$(count vddtx_cut: "joined late" "$work/sim.log")
never=$(count vddtx_cut: "never known" "$work/sim.log")
bypass_before=$(count vddtx_cut: "bypass before the cuts" "$work/sim.log")
bypass_first=$(count vddtx_cut: "bypass in cut 1" "$work/sim.log")
bypass_second=$(count vddtx_cut: "bypass in cut 2" "$work/sim.log")
first_roots=$(count vddtx_cut: "first roots" "$work/sim.log")
return_first=$(count vddtx_cut: "after return 1" "$work/sim.log")
return_second=$(count vddtx_cut: "after return 2" "$work/sim.log")

if [ $(( monitored + never )) -ne "$always_on" ]; then
  echo "vddtx_cut: FAIL, $monitored monitored and $never never-known flops against $always_on in the netlist"
  exit 1
fi
for value in "$monitored" "$bypass_first" "$bypass_second" "$first_roots" "$return_first" "$return_second"; do
  if [ "$value" -eq 0 ]; then
    echo "vddtx_cut: FAIL, a count is zero"
    exit 1
  fi
done
summary="$monitored flops monitored ($late joined late), bypass coefficients $bypass_first in cut 1 and"
summary+=" $bypass_second in cut 2, $return_first after return 1, $return_second after return 2"
echo "vddtx_cut: counts: $summary, $bypass_before bypass and $first_roots transmit before the cuts, $never flops never known"

if ! grep -q '^vddtx_cut: PASS' "$work/sim.log"; then
  echo "vddtx_cut: FAIL, log in $work/sim.log"
  exit 1
fi
echo "vddtx_cut: PASS, $summary"
