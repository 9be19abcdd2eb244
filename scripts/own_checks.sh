#!/bin/bash
set -u
cd "$(dirname "$0")/.."

level=${1:-}
if [ "$level" != scm ] && [ "$level" != scm_tx ]; then
  echo "usage: scripts/own_checks.sh scm|scm_tx"
  exit 2
fi

# INPUTS
# Every path can be set from the environment, so that the checks also run on other builds.
top_db=${TOP_DB:-build/scm/final.odb}
partition_db=${PARTITION_DB:-build/scm_tx/final.odb}
top_signoff=${TOP_SIGNOFF:-build/signoff/scm}
partition_signoff=${PARTITION_SIGNOFF:-build/signoff/scm_tx}
logs=${CHECKS_DIR:-build/checks}/$level
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"
failed=0

# Runs a check with its command line and output in its log, and returns its exit status.
run() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  echo "$*" > "$logs/$name.log"
  "$@" >> "$logs/$name.log" 2>&1
  local status=$?
  echo "=== $name: exit status $status after $((SECONDS - start)) s"
  return $status
}

# One summary line. A miss that signoff/pending lists is marked, and still fails.
record() {
  local name=$1 verdict=$2 figure=$3
  if [ "$verdict" = FAIL ] && grep -q "^$name " signoff/pending 2>/dev/null; then
    figure="$figure [in signoff/pending]"
  fi
  printf '%-12s %-15s %s\n' "$name" "$verdict" "$figure" | tee -a "$summary"
  if [ "$verdict" = FAIL ]; then
    failed=1
  fi
}

# The verdict of a script that prints "PREFIX: PASS" or "PREFIX: FAIL" lines: its first FAIL,
# else its last PASS, which must come with exit status 0. No verdict line is a failure.
judge() {
  local name=$1 prefix=$2 status=$3
  local log=${4:-$logs/$name.log}
  local line
  line=$(grep -m 1 "^$prefix: FAIL" "$log")
  if [ -z "$line" ]; then
    line=$(grep "^$prefix: \(PASS\|NOT APPLICABLE\)" "$log" | tail -n 1)
  fi
  local text=${line#"$prefix: "}
  case $text in
    PASS*)
      if [ "$status" = 0 ]; then
        record "$name" PASS "${text#PASS, }"
      else
        record "$name" FAIL "exit status $status after: $text"
      fi
      ;;
    "NOT APPLICABLE"*) record "$name" "NOT APPLICABLE" "${text#NOT APPLICABLE, }" ;;
    FAIL*)
      local count
      count=$(grep -o -m 1 -E "^$prefix: FAIL, [0-9]+ failures?$" "$log" | sed 's/.*FAIL, //')
      if [ -n "$count" ] && [ "$line" != "$prefix: FAIL, $count" ]; then
        text="$text ($count in all)"
      fi
      text=${text#FAIL}
      text=${text#,}
      record "$name" FAIL "${text# }"
      ;;
    *) record "$name" FAIL "no verdict (exit status $status), log in $log" ;;
  esac
}

# SLVT count, cell count and limit of one database, from check_vt.py's log.
vt_counts() {
  local log=$1
  local slvt cells limit
  slvt=$(awk '$1 == "SLVT" && $2 ~ /^[0-9]+$/ { print $2 }' "$log")
  cells=$(awk '$1 == "cells" && $2 ~ /^[0-9]+$/ { print $2 }' "$log")
  limit=$(sed -n 's/^check_vt: .*(limit \([0-9.]*\)%).*/\1/p' "$log")
  if [ -n "$slvt" ] && [ -n "$cells" ] && [ -n "$limit" ]; then
    echo "$slvt $cells $limit"
  fi
}

# ONLY names a subset of the checks while working; the others are recorded as not run, and the
# level then fails.
not_run() {
  printf '%-12s %-15s %s\n' "$1" "NOT RUN" "left out by ONLY=$ONLY" | tee -a "$summary"
  failed=1
}

wanted() {
  if [ -z "${ONLY:-}" ] || [[ ",$ONLY," == *",$1,"* ]]; then
    return 0
  fi
  not_run "$1"
  return 1
}

# DATA NET FANOUT
# Every data net of the level's final database within 32 loads (review R-2).
if wanted fanout; then
  fanout_db=$([ "$level" = scm_tx ] && echo "$partition_db" || echo "$top_db")
  run fanout env CHECK_DB="$fanout_db" openroad -no_init -no_splash -threads 1 -exit scripts/check_fanout.tcl
  judge fanout check_fanout $?
fi

# PARTITION
if [ "$level" = scm_tx ]; then
  if wanted slvt; then
    run slvt python3 scripts/check_vt.py "$partition_db"
    judge slvt check_vt $?
  fi
  record utilization "NOT APPLICABLE" "the 54% target is over the whole L, judged at scm with this partition's cells"
fi

# TOP
if [ "$level" = scm ]; then
  if wanted clamps; then
    run clamps env CHECK_DB="$top_db" openroad -no_init -no_splash -threads 1 -exit scripts/check_clamps.tcl
    judge clamps check_clamps $?
  fi

  if wanted ir_total; then
    run ir_total python3 scripts/ir_total.py --top-name "$level" "$top_signoff/report.json" "$partition_signoff/report.json"
    judge ir_total ir_total $?
  fi

  # The floorplan script judges more items, and its exit status covers them all, so only its
  # utilization line is read here. The 54% is the floorplan's figure, so it is judged on both
  # levels' stitched databases. The final figure, with the clock trees and hold buffers, is
  # printed beside it.
  if wanted utilization; then
    top_placed=${TOP_PLACED_DB:-$(dirname "$top_db")/5_scan.odb}
    run utilization env DESIGN=scm BUILD="$(dirname "$top_placed")" CHECK_DB="$top_placed" \
      PARTITION_BUILD="$(dirname "$partition_db")" PARTITION_STAGE=5_scan openroad -no_init -no_splash \
      -threads 1 -exit scripts/check_floorplan.tcl
    run utilization_final env DESIGN=scm BUILD="$(dirname "$top_db")" CHECK_DB="$top_db" \
      PARTITION_BUILD="$(dirname "$partition_db")" PARTITION_STAGE=final openroad -no_init -no_splash \
      -threads 1 -exit scripts/check_floorplan.tcl
    line=$(grep -E '^(PASS|FAIL) +utilization ' "$logs/utilization.log" | tail -n 1)
    final=$(grep -E '^(PASS|FAIL) +utilization ' "$logs/utilization_final.log" | tail -n 1 | grep -oE '[0-9.]+% of the L')
    if [ -z "$line" ] || [ -z "$final" ]; then
      record utilization FAIL "no utilization line, logs in $logs/utilization.log and utilization_final.log"
    else
      record utilization "${line%% *}" "placed: $(echo "$line" | sed -E 's/^(PASS|FAIL) +utilization +//'); final: $final"
    fi
  fi

  # SLVT share over both levels
  if wanted slvt; then
    run slvt_scm python3 scripts/check_vt.py "$top_db"
    run slvt_scm_tx python3 scripts/check_vt.py "$partition_db"
    top_counts=$(vt_counts "$logs/slvt_scm.log")
    partition_counts=$(vt_counts "$logs/slvt_scm_tx.log")
    if [ -z "$top_counts" ] || [ -z "$partition_counts" ]; then
      record slvt FAIL "no cell counts, logs in $logs/slvt_scm.log and $logs/slvt_scm_tx.log"
    else
      read -r top_slvt top_cells limit <<< "$top_counts"
      read -r partition_slvt partition_cells _ <<< "$partition_counts"
      record slvt "$(awk -v s=$((top_slvt + partition_slvt)) -v c=$((top_cells + partition_cells)) -v l="$limit" \
        'BEGIN { print (100 * s / c <= l) ? "PASS" : "FAIL" }')" \
        "$(awk -v ts="$top_slvt" -v tc="$top_cells" -v ps="$partition_slvt" -v pc="$partition_cells" -v l="$limit" \
        'BEGIN { printf "SLVT %.2f%% of %d cells over both levels (scm %.2f%%, scm_tx %.2f%%, limit %g%%)",
          100 * (ts + ps) / (tc + pc), tc + pc, 100 * ts / tc, 100 * ps / pc, l }')"
    fi
  fi

  # The runner's exit status has one bit for each item, 1 for timing and 2 for clock slew.
  if wanted flat_timing; then
    run flat_timing env TOP_OUT="$top_signoff" BLOCK_OUT="$partition_signoff" \
      BLOCK_VIEWS="$(dirname "$partition_db")" FLAT_DIR="$logs/flat_timing" scripts/flat_timing.sh
    status=$?
    if [ "$status" -gt 3 ]; then
      timing_status=$status slew_status=$status
    else
      timing_status=$((status & 1)) slew_status=$((status >> 1))
    fi
    judge flat_timing flat_timing $timing_status
    judge clock_slew clock_slew $slew_status "$logs/flat_timing.log"
  else
    not_run clock_slew
  fi

  # The four-state simulation of the cut takes about 18 minutes on synthesized and 23 on routed netlists, on one thread, so it runs last.
  if wanted vddtx_cut; then
    run vddtx_cut env VDDTX_CUT_DIR="$logs/vddtx_cut" TOP_NETLIST="$top_db" PARTITION_NETLIST="$partition_db" \
      scripts/vddtx_cut.sh
    judge vddtx_cut vddtx_cut $?
  fi
fi

if [ "$failed" = 0 ]; then
  echo "own checks $level: PASS ($summary)"
else
  echo "own checks $level: FAIL ($summary)"
fi
exit $failed
