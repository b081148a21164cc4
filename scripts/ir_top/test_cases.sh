#!/usr/bin/env bash
# Top drop check on the small cases, good and bad

set -uo pipefail
cd "$(dirname "$0")/../.."
good=tests/cases/ir_top/good
bad=tests/cases/ir_top/bad
test_dir=build/ir_top/test
rm -rf "$test_dir"
mkdir -p "$test_dir"
passed=0
failed=0

# Run case $1 with the make settings that follow. It must pass or fail as $2
# says, and print a line that matches the pattern $3.
run_case() {
  local name=$1 expected=$2 pattern=$3
  shift 3
  make --no-print-directory ir-top IR_TOP_DEF=$good/top.def IR_TOP_POWER=$good/top_power.tsv \
    IR_TOP_CONFIG=$good/top.toml IR_TOP_BUMPS=$good/bumps.toml IR_TOP_LIMITS=$good/limits.toml \
    IR_SLICE_DEF=$good/slice.def IR_SLICE_LEF=$good/fle_slice.lef IR_SLICE_POWER=$good/slice_power.tsv \
    IR_SLICE_REPORT=$good/slice_report.json IR_SLICE_CONFIG=$good/slice.toml \
    IR_TOP_OUT="$test_dir/$name" "$@" > "$test_dir/$name.log" 2>&1
  local status=$?
  local outcome=pass
  [ $status -eq 0 ] || outcome=fail
  if [ $outcome = "$expected" ] && grep -qE -- "$pattern" "$test_dir/$name.log"; then
    echo "ir-top-test: $name passed (exit $status): $(grep -m 1 -E -- "$pattern" "$test_dir/$name.log")"
    passed=$((passed + 1))
  else
    echo "ir-top-test: $name FAILED: exit $status, expected to $expected with '$pattern'"
    tail -n 4 "$test_dir/$name.log"
    failed=$((failed + 1))
  fi
}

# Good case, with its summary and both maps
run_case good pass "^ir-top: PASS"
for file in summary.txt VDD.drop.png VSS.drop.png; do
  if [ ! -s "$test_dir/good/$file" ]; then
    echo "ir-top-test: good FAILED: no $file"
    failed=$((failed + 1))
  fi
done
run_case good_balance pass "^VSS: loads 2\.800 mA .* sources give 2\.800 mA"

# Each bad case changes one input
run_case broken_strap fail "FAIL VDD: .* loaded nodes, .* reach no source" IR_TOP_DEF=$bad/broken_strap.def
run_case heavy_cell fail "FAIL (VDD|VSS): worst drop .* over the top's share of 1\.4%" IR_TOP_POWER=$bad/heavy_cell_power.tsv
run_case garbled_def fail "FAIL DEF .* unparsed element of VSS" IR_TOP_DEF=$bad/garbled.def
run_case off_wire_bumps fail "FAIL VDD: 10 of 10 bump sources lie on no wire" IR_TOP_BUMPS=$bad/bumps_off_wire.toml
run_case slice_power fail "FAIL the slice's power table sums to 1\.000 mW, its report gives 1\.500 mW" \
  IR_SLICE_REPORT=$bad/slice_report.json
run_case missing_power fail "FAIL top power table .*missing\.tsv: missing" IR_TOP_POWER=$test_dir/missing.tsv

echo "ir-top-test: $passed passed, $failed failed"
[ $failed -eq 0 ]
