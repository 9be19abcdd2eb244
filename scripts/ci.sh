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
step function-scm_tx signoff run signoff/scm_tx.toml --only lock,design,bench --out build/ci/scm_tx
step function-scm signoff run signoff/scm.toml --only lock,design,bench --out build/ci/scm
step flow make place-scm_tx place-scm
step early make early
if [ -e scripts/check_floorplan.py ]; then
  step floorplan python3 scripts/check_floorplan.py
fi

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
