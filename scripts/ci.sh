#!/bin/bash
# Landing checks: model, sign-off function groups at both levels, the flow through placement,
# early sign-off on the placed databases, and the floorplan and scan targets.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED"
  fi
}

step model make model
step xprop scripts/xprop.sh
step power-on scripts/power_on.sh
step function-scm_tx signoff run signoff/scm_tx.toml --only lock,design,bench,coverage,mutants --out build/ci/scm_tx
step function-scm signoff run signoff/scm.toml --only lock,design,bench,coverage,mutants --out build/ci/scm

# The flow runs through placement and scan stitching; the top is placed against the placed
# partition's abstract.
step flow make ci-flow scan-scm_tx scan-scm ABSTRACT_FROM=place
step early make early ABSTRACT_FROM=place
for level in scm_tx scm; do
  step floorplan-$level env DESIGN=$level BUILD=build/$level CHECK_DB=build/$level/5_scan.odb \
    openroad -no_init -exit scripts/check_floorplan.tcl
done

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
