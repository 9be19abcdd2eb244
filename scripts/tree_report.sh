#!/bin/bash
# Clock arrival, skew and buffer counts of a routed level, from its final database and SPEF.
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
if [ "$level" != scm ] && [ "$level" != scm_tx ]; then
  echo "usage: scripts/tree_report.sh scm|scm_tx"
  exit 2
fi
report=${REPORT:-build/checks/$level/tree_report.txt}
mkdir -p "$(dirname "$report")"
rm -f "$report"
DESIGN=$level BUILD=build/$level REPORT=$report openroad -threads 4 -no_init -exit scripts/tree_report.tcl \
  > "${report%.txt}.log" 2>&1 || { tail -n 20 "${report%.txt}.log"; echo "tree_report: FAIL"; exit 1; }
grep -q "^clock buffers" "$report" || { echo "tree_report: FAIL, no counts in $report"; exit 1; }
cat "$report"
