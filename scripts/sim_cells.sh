#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

cells=$1
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$(dirname "$cells")"

# KIT MODELS
# The kit's models are written for RVT only, so each is copied under the L and SL names
# too, with its UDPs kept once. Every flop's QN gets 100 ps, so that a flop behind a
# zero-delay clock gate cannot take its neighbour's new value in the same time step.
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

# PROJECT MODELS
# Only cells that the kit lacks are taken from the project's own models.
kit_names=$(awk '/^[ \t]*module[ \t]/ { name = $2; sub(/[ (;].*/, "", name); print name }' "$cells" | tr '\n' ' ')
awk -v names="$kit_names" '
  BEGIN { count = split(names, list, " "); for (i = 1; i <= count; i++) kit[list[i]] = 1 }
  /^[ \t]*module[ \t]/ { name = $2; sub(/[ (;].*/, "", name); block = (name in kit) ? "" : "keep" }
  block == "keep" { print }
  /^[ \t]*endmodule/ { block = "" }
' sim/asap7_cells.v >> "$cells"
