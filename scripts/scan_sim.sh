#!/bin/bash
set -euo pipefail

work=${SCAN_SIM_DIR:-build/scan/sim}
top_build=${TOP_BUILD:-build/scm}
partition_build=${PARTITION_BUILD:-build/scm_tx}
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# NETLISTS
# Both levels are written from their stitched databases, unless TOP_NETLIST and
# PARTITION_NETLIST name netlists to simulate instead.
top_netlist=${TOP_NETLIST:-$work/scm.v}
partition_netlist=${PARTITION_NETLIST:-$work/scm_tx.v}
if [ -z "${TOP_NETLIST:-}" ]; then
  echo "read_db $top_build/5_scan.odb; write_verilog $top_netlist" > "$work/write_top.tcl"
  openroad -no_init -exit "$work/write_top.tcl" > "$work/write_top.log" 2>&1
fi
if [ -z "${PARTITION_NETLIST:-}" ]; then
  echo "read_db $partition_build/5_scan.odb; write_verilog $partition_netlist" > "$work/write_partition.tcl"
  openroad -no_init -exit "$work/write_partition.tcl" > "$work/write_partition.log" 2>&1
fi

# CHAIN LENGTHS
# The partition's chains 0 to 2 reach the top's ports unchanged.
lengths=()
for chain in 0 1 2 3 4 5 6 7; do
  if [ "$chain" -le 2 ]; then
    list=$partition_build/scan_chains.txt
  else
    list=$top_build/scan_chains.txt
  fi
  length=$(awk -v chain="$chain" '$1 == chain { print $3 }' "$list")
  if [ -z "$length" ]; then
    echo "scan_sim: chain $chain is missing from $list"
    exit 1
  fi
  lengths+=("+length$chain=$length")
done

# CELL MODELS
# The kit's models are written for RVT only, so each is copied under the L and SL names
# too, with its UDPs kept once. Every flop's QN gets 100 ps, so that a flop behind a
# zero-delay clock gate cannot take its neighbour's new value in the same time step. Without
# the delay the result would rest on the simulator's event order.
cells=$work/asap7_models.v
echo '`timescale 1ns/10ps' > "$cells"
for flavor in R L SL; do
  awk -v flavor="$flavor" '
    /^[ \t]*primitive[ \t]/ {
      name = $2
      sub(/[ (;].*/, "", name)
      block = (flavor == "R" && !(name in seen)) ? "keep" : "drop"
      seen[name] = 1
    }
    /^[ \t]*module[ \t]/ { block = "keep" }
    block == "keep" {
      gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavor)
      if ($0 ~ /buf \(QN, int_fwire_IQN\)/) {
        sub(/buf \(/, "buf #0.1 (")
      }
      print
    }
    /^[ \t]*(endmodule|endprimitive)/ { block = "" }
  ' "$cell_dir"/asap7sc7p5t_*_RVT_TT_*.v "$cell_dir"/empty.v >> "$cells"
done

# Own models are used only for cells that the kit lacks.
kit_names=$(awk '/^[ \t]*module[ \t]/ { name = $2; sub(/[ (;].*/, "", name); print name }' "$cells" | tr '\n' ' ')
awk -v names="$kit_names" '
  BEGIN { count = split(names, list, " "); for (i = 1; i <= count; i++) kit[list[i]] = 1 }
  /^[ \t]*module[ \t]/ { name = $2; sub(/[ (;].*/, "", name); block = (name in kit) ? "" : "keep" }
  block == "keep" { print }
  /^[ \t]*endmodule/ { block = "" }
' sim/asap7_cells.v >> "$cells"

# RUN
iverilog -g2012 -o "$work/scan_tb.vvp" -s scan_tb tests/scan/scan_tb.sv "$cells" \
  sim/fakeram_256x64.v sim/fakeram7_256x32.v sim/fakeram7_128x64.v \
  "$partition_netlist" "$top_netlist" > "$work/compile.log" 2>&1 || {
  tail -n 20 "$work/compile.log"
  echo "scan_sim: FAIL, the netlists do not compile"
  exit 1
}
vvp -n "$work/scan_tb.vvp" "${lengths[@]}" > "$work/scan_sim.log" 2>&1 || true
grep -E '^(chain|scan_tb)' "$work/scan_sim.log" || true
grep -q '^scan_tb: PASS' "$work/scan_sim.log" || {
  echo "scan_sim: FAIL, log in $work/scan_sim.log"
  exit 1
}
