#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${CI_JOBS:-4}
threads=${TOOL_THREADS:-8}
started=$(date +%s)
failed=()
chains=()

step() {
  echo
  echo "== ci: $1 ($(date -u +%H:%M:%S))"
}

# Run make with every thread count pinned
ci_make() {
  make --no-print-directory TOOL_THREADS="$threads" EQ_THREADS="$jobs" SIM_THREADS="$jobs" "$@"
}

run() {
  local name=$1 start
  shift
  start=$(date +%s)
  if "$@"; then
    echo "ci: $name passed, $(( $(date +%s) - start )) s"
  else
    echo "ci: $name FAILED, $(( $(date +%s) - start )) s"
    failed+=("$name")
  fi
}

# Run a background check and keep its log, time and result
keep() {
  local name=$1 start
  shift
  start=$(date +%s)
  "$@" > "build/ci/$name.log" 2>&1
  local status=$?
  echo "$(( $(date +%s) - start )) s, ended $(date -u +%H:%M:%S)" > "build/ci/$name.time"
  echo $status > "build/ci/$name.rc"
}

# Start commands as a chain beside the steps that follow
background() {
  "$@" &
  chains+=($!)
}

# Show the output and result of a kept check. One that left no result
# fails, since its chain stopped before it.
collect() {
  local name=$1
  step "$name (ran in the background)"
  if [ ! -f "build/ci/$name.rc" ]; then
    echo "ci: $name FAILED, its chain left no result"
    failed+=("$name")
    return
  fi
  cat "build/ci/$name.log"
  if [ "$(cat "build/ci/$name.rc")" = 0 ]; then
    echo "ci: $name passed, $(cat "build/ci/$name.time")"
  else
    echo "ci: $name FAILED, $(cat "build/ci/$name.time")"
    failed+=("$name")
  fi
}

function_checks() {
  keep signoff-top signoff run signoff/fle_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_fle_top
  keep signoff-slice signoff run signoff/fle_slice.toml --only lock,design,bench,coverage -j "$jobs" --out build/signoff/ci_fle_slice
  keep model ci_make model-tests
}

slice_netlist_checks() {
  keep equivalence-fle_slice ci_make equivalence-fle_slice
  keep scan-shift-fle_slice ci_make scan-shift-fle_slice
  keep four-state-fle_slice ci_make four-state-fle_slice
  keep scan-shift-cases ci_make scan-shift-cases
}

rm -rf build/ci
mkdir -p build/ci
echo "ci: $threads tool threads, $jobs jobs for the checks"

# Start the function checks on the RTL and the reference model
step "function checks started in the background"
background function_checks

# Build the slice first, because the top reads its views
step "slice layout to detailed placement"
run slice-placed ci_make fle_slice-placed

step "early sign-off of fle_slice started in the background"
background keep early-slice signoff run signoff/fle_slice.toml --early build/fle_slice/5_placed.def -j "$jobs" \
  --out build/signoff/ci_early_fle_slice

step "slice layout to GDS, with its views"
run slice-flow ci_make fle_slice-gds fle_slice-views

step "equivalence, scan shift and four-state of the final slice started in the background"
background slice_netlist_checks

step "top layout to detailed placement"
run top-placed ci_make fle_top-placed

step "early sign-off of fle_top and the floorplan check started in the background"
background keep early-top signoff run signoff/fle_top.toml --early build/fle_top/5_placed.def -j "$jobs" \
  --out build/signoff/ci_early_fle_top
background keep floorplan ci_make check-floorplan FLOORPLAN_DEF=build/fle_top/5_placed.def

step "top layout through detailed routing, the routed repair and the engineering change"
run top-flow ci_make fle_top-eco

step "flow results of both levels against the pending list"
run flow-gate python3 scripts/flow_gate.py

step "equivalence of the final fle_top"
run equivalence-fle_top ci_make equivalence-fle_top

step "scan shift through every chain of the final fle_top"
run scan-shift-fle_top ci_make scan-shift-fle_top

step "four-state reset of the final fle_top"
run four-state-fle_top ci_make four-state-fle_top

step "four-state reset cases, which must fail"
run four-state-cases ci_make four-state-cases

step "top drop check cases"
run ir-top-test ci_make ir-top-test

step "hand-off checks on their small cases"
run handoff-test ci_make handoff-test

step "waiting for the background chains"
wait "${chains[@]}"
for name in early-slice equivalence-fle_slice scan-shift-fle_slice four-state-fle_slice scan-shift-cases \
    floorplan early-top signoff-top signoff-slice model; do
  collect "$name"
done

echo
echo "ci: $(( $(date +%s) - started )) s in all"
if [ ${#failed[@]} -eq 0 ]; then
  echo "ci: PASS"
else
  echo "ci: FAIL (${failed[*]})"
  exit 1
fi
