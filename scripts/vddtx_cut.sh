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
  "$work/probes.svh"

# RUN
iverilog -g2012 -I "$work" -o "$work/vddtx_cut.vvp" -s vddtx_cut_tb tests/vddtx_cut/vddtx_cut_tb.sv \
  "$work/asap7_models.v" sim/fakeram_256x64.v sim/fakeram7_256x32.v sim/fakeram7_128x64.v \
  "$partition_netlist" "$top_netlist" > "$work/compile.log" 2>&1 || {
  grep -v 'ifnone with an edge-sensitive path' "$work/compile.log" | tail -n 20
  echo "vddtx_cut: FAIL, the bench does not compile with $top_netlist and $partition_netlist"
  exit 1
}

# VDDTX_CUT_POWER_UP=0 ends the run two sweeps after the cut, without the power-up.
options=("+work=$work")
if [ "${VDDTX_CUT_POWER_UP:-1}" = 0 ]; then
  options+=(+no_power_up)
fi
vvp -n "$work/vddtx_cut.vvp" "${options[@]}" > "$work/sim.log" 2>&1 || true
grep '^vddtx_cut:' "$work/sim.log" || true
grep -q '^vddtx_cut: PASS' "$work/sim.log" || {
  echo "vddtx_cut: FAIL, log in $work/sim.log"
  exit 1
}
