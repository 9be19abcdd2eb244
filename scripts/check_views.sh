#!/bin/bash
# Usage: scripts/check_views.sh [LIBERTY]
# HANDOFF names the views, CHECK the folder for logs and the report. A LIBERTY given here
# replaces the tx_on view of the same file name in the comparison with the routed database.
set -u
cd "$(dirname "$0")/.."

HANDOFF=${HANDOFF:-build/handoff}
CHECK=${CHECK:-$HANDOFF/check}
BUILD=${BUILD:-build/scm}
THREADS=${THREADS:-4}
override=${1:-}
export HANDOFF BUILD DESIGN=scm QT_QPA_PLATFORM=offscreen

rm -rf "$CHECK"
mkdir -p "$CHECK"
status=0

# Runs one step of check_views.tcl; any warning or error after the marker line fails it.
run_step() {
  local name=$1 tool=$2
  shift 2
  if ! STEP="$*" OUT="$CHECK/$name.tsv" "$tool" -threads "$THREADS" -no_init -exit scripts/check_views.tcl \
      > "$CHECK/$name.log" 2>&1; then
    echo "check_views: $name failed, see $CHECK/$name.log"
    tail -n 5 "$CHECK/$name.log"
    status=1
    return
  fi
  local findings
  findings=$(sed -n '/^check_views: reading/,$p' "$CHECK/$name.log" | grep -E -i '^(\[?warning|\[?error)' )
  if [ -n "$findings" ]; then
    echo "check_views: $name: $(echo "$findings" | wc -l) warnings, the first: $(echo "$findings" | head -n 1)"
    status=1
  fi
}

for file in scm.gds scm.lef scm.v scm.spef scm.upf bumps.csv scm_tx/scm_tx.v scm_tx/scm_tx.spef; do
  test -s "$HANDOFF/$file" || { echo "check_views: $HANDOFF/$file is missing or empty"; exit 1; }
done

# NETLIST, SPEF, SDC AND LIBERTY
for mode in tx_on tx_off scan_shift; do
  for corner in SS TT FF; do
    run_step "netlist_${mode}_${corner}" sta netlist $mode $corner
  done
done

# ABSTRACT
run_step abstract openroad abstract

# PORT TIMING
# The project SDC with the helper and the self-contained one are timed on the same database.
for corner in SS FF; do
  run_step "timing_project_$corner" openroad timing constraints/scm_tx_on.sdc $corner
  run_step "timing_handoff_$corner" openroad timing "$HANDOFF/scm_tx_on_$corner.sdc" $corner
done

# COMPARISON AND REPORT
python3 scripts/check_views.py "$HANDOFF" "$CHECK" $override || status=1
echo "check_views: report in $CHECK/check_views.rpt"
exit $status
