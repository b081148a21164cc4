#!/usr/bin/env bash
# Flat timing on the small case, good and broken

set -uo pipefail
cd "$(dirname "$0")/../.."
: "${FLAT_SESSION:?set by scripts/flat_timing/flat_timing.mk}"
case_dir=tests/cases/flat_timing
test_dir=build/flat_timing/test
rm -rf "$test_dir"
mkdir -p "$test_dir/inputs"
passed=0
failed=0

export FLAT_TOP=mini_top
export FLAT_SLICE_INSTANCES="u_slice0 u_slice1"
export FLAT_MODE=func
export FLAT_STAGE=final

# Run case $1 from the inputs in the environment. It must exit with $2, and
# its summary must give key $3 a value that matches the pattern $4.
run_case() {
  local name=$1 expected_exit=$2 key=$3 pattern=$4
  export FLAT_OUT=$test_dir/$name
  mkdir -p "$FLAT_OUT"
  timeout 600 bash -c "$FLAT_SESSION"
  local status=$?
  local found
  found=$(awk -F '\t' -v key="$key" -v pattern="$pattern" \
    '$1 == key && $2 ~ pattern { print $2; exit }' "$FLAT_OUT/summary.tsv" 2>/dev/null)
  if [ $status -eq "$expected_exit" ] && [ -n "$found" ]; then
    echo "flat-timing-test: $name passed (exit $status, $key $found)"
    passed=$((passed + 1))
  else
    echo "flat-timing-test: $name FAILED: exit $status, expected $expected_exit with $key matching '$pattern'"
    failed=$((failed + 1))
  fi
  grep -h "^problem" "$FLAT_OUT/summary.tsv" 2>/dev/null | sed "s/^problem\t/flat-timing-test:   /"
}

# Take netlist $1, top parasitics $2, slice parasitics $3 and constraints $4,
# the same parasitics at both corners
use_inputs() {
  export FLAT_NETLISTS="$1 $case_dir/mini_slice.v"
  export FLAT_TOP_SPEF_SS=$2 FLAT_TOP_SPEF_FF=$2
  export FLAT_SLICE_SPEF_SS=$3 FLAT_SLICE_SPEF_FF=$3
  export FLAT_SDC=$4
  export FLAT_CORNER=slow
}

# Good case, with its budgets counted from a top register
use_inputs $case_dir/mini_top.v $case_dir/mini_top.spef $case_dir/mini_slice.spef $case_dir/mini.sdc
run_case good 0 core_clk_reference "^(key_q|res_q)/CLK$"

# Read the fast corner from files of its own
cp $case_dir/mini_top.spef "$test_dir/inputs/mini_top_ff.spef"
cp $case_dir/mini_slice.spef "$test_dir/inputs/mini_slice_ff.spef"
export FLAT_TOP_SPEF_FF=$test_dir/inputs/mini_top_ff.spef
export FLAT_SLICE_SPEF_FF=$test_dir/inputs/mini_slice_ff.spef
export FLAT_CORNER=fast
run_case good_fast 0 slice_parasitics "/mini_slice_ff.spef$"

# Give the top a cell that no library has
sed 's/AND2x2_ASAP7_75t_R join_and/AND2x9_ASAP7_75t_R join_and/' $case_dir/mini_top.v > "$test_dir/inputs/unlinked_top.v"
use_inputs "$test_dir/inputs/unlinked_top.v" $case_dir/mini_top.spef $case_dir/mini_slice.spef $case_dir/mini.sdc
run_case unlinked_cell 1 unlinked_instances "^1$"

# Point the slices at parasitics that do not exist
use_inputs $case_dir/mini_top.v $case_dir/mini_top.spef "$test_dir/inputs/absent.spef" $case_dir/mini.sdc
run_case missing_spef 1 problem "^missing slow parasitics of the slice .*absent.spef"

# Leave out the top's fast parasitics only, which the slow file must not replace
use_inputs $case_dir/mini_top.v $case_dir/mini_top.spef $case_dir/mini_slice.spef $case_dir/mini.sdc
export FLAT_TOP_SPEF_FF=$test_dir/inputs/absent_ff.spef
export FLAT_CORNER=fast
run_case missing_fast_spef 1 problem "^missing fast parasitics of the top .*absent_ff.spef"

# Drop one net from the top's parasitics
sed '/^\*D_NET both /,/^\*END/d' $case_dir/mini_top.spef > "$test_dir/inputs/unannotated_top.spef"
use_inputs $case_dir/mini_top.v "$test_dir/inputs/unannotated_top.spef" $case_dir/mini_slice.spef $case_dir/mini.sdc
run_case unannotated_net 1 unannotated_drivers "^1$"

# Count the output budget from a slice register
sed 's|^set_output_delay {\*}$core_outside -max|set_output_delay -clock core_clk -reference_pin [get_pins u_slice1/slice_q/CLK] -max|' \
  $case_dir/mini.sdc > "$test_dir/inputs/slice_reference.sdc"
use_inputs $case_dir/mini_top.v $case_dir/mini_top.spef $case_dir/mini_slice.spef "$test_dir/inputs/slice_reference.sdc"
run_case slice_reference 1 problem "count from u_slice1/slice_q/CLK"

# Shorten the clock until setup fails
sed 's/-period 500/-period 150/' $case_dir/mini.sdc > "$test_dir/inputs/fast_clock.sdc"
use_inputs $case_dir/mini_top.v $case_dir/mini_top.spef $case_dir/mini_slice.spef "$test_dir/inputs/fast_clock.sdc"
run_case negative_slack 1 setup_wns_ps "^-"

echo "flat-timing-test: $passed passed, $failed failed"
[ $failed -eq 0 ]
