#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${CI_JOBS:-4}
failed=()

step() {
  echo
  echo "== ci: $1 ($(date -u +%H:%M:%S))"
}

run() {
  local name=$1
  shift
  if "$@"; then
    echo "ci: $name passed"
  else
    echo "ci: $name FAILED"
    failed+=("$name")
  fi
}

# Run a check with its output and result kept, for a chain in the background
keep() {
  local name=$1
  shift
  "$@" > "build/ci/$name.log" 2>&1
  echo $? > "build/ci/$name.rc"
}

# Wait for a kept check, then show its output and result
collect() {
  local name=$1
  while [ ! -f "build/ci/$name.rc" ]; do
    sleep 10
  done
  step "$name (ran beside the layout flow)"
  cat "build/ci/$name.log"
  if [ "$(cat "build/ci/$name.rc")" = 0 ]; then
    echo "ci: $name passed"
  else
    echo "ci: $name FAILED"
    failed+=("$name")
  fi
}

# Sign-off function checks on the RTL, one level at a time, and the reference
# model run beside the layout flow, on cores of their own
rm -rf build/ci
mkdir -p build/ci
step "function checks started beside the layout flow"
(
  keep signoff-top signoff run signoff/fle_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_fle_top
  keep signoff-slice signoff run signoff/fle_slice.toml --only lock,design,bench,coverage -j "$jobs" --out build/signoff/ci_fle_slice
  keep model make --no-print-directory model-tests
) &

# The top's drop check on its small cases, good and bad
step "top drop check cases"
run ir-top-test make --no-print-directory ir-top-test

# Layout at full size to GDS
step "layout flow of both levels"
run flow make --no-print-directory flow

step "flow results against the pending list"
run flow-gate python3 scripts/flow_gate.py

step "hand-off checks on their small cases"
run handoff-test make --no-print-directory handoff-test

step "floorplan and scan targets"
run floorplan make --no-print-directory check-floorplan

# Equivalence of the last netlist with the RTL
step "equivalence"
run equivalence make --no-print-directory equivalence

# Scan chains and reset of the final netlists
step "scan shift through every chain"
run scan-shift make --no-print-directory scan-shift

step "four-state reset"
run four-state make --no-print-directory four-state

# Constraints and taps on the placed layouts
step "early sign-off of fle_slice"
run early-slice signoff run signoff/fle_slice.toml --early build/fle_slice/5_placed.def -j "$jobs" --out build/signoff/ci_early_fle_slice

step "early sign-off of fle_top"
run early-top signoff run signoff/fle_top.toml --early build/fle_top/5_placed.def -j "$jobs" --out build/signoff/ci_early_fle_top

collect signoff-top
collect signoff-slice
collect model

echo
if [ ${#failed[@]} -eq 0 ]; then
  echo "ci: PASS"
else
  echo "ci: FAIL (${failed[*]})"
  exit 1
fi
