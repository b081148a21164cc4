#!/usr/bin/env bash
# Drop maps of the small case, good and broken

set -uo pipefail
cd "$(dirname "$0")/../.."
case_dir=tests/cases/ir_map
test_dir=build/ir_map/test
rm -rf "$test_dir"
mkdir -p "$test_dir"
passed=0
failed=0

# Run case $1 on sign-off output $2 with the supply $3. It must exit with $4
# and print a line that matches the pattern $5.
run_case() {
  local name=$1 output=$2 supply=$3 expected_exit=$4 pattern=$5
  python3 scripts/ir_map/ir_map.py "$output" --limits $case_dir/limits.toml --supply "$supply" \
    --out "$test_dir/$name/maps" > "$test_dir/$name.log" 2>&1
  local status=$?
  if [ $status -eq "$expected_exit" ] && grep -qE -- "$pattern" "$test_dir/$name.log"; then
    echo "ir-maps-test: $name passed (exit $status): $(grep -m 1 -E -- "$pattern" "$test_dir/$name.log")"
    passed=$((passed + 1))
  else
    echo "ir-maps-test: $name FAILED: exit $status, expected $expected_exit and '$pattern'"
    tail -n 3 "$test_dir/$name.log"
    failed=$((failed + 1))
  fi
}

# Copy the case for a broken variant
broken_copy() {
  rm -rf "$test_dir/$1"
  mkdir -p "$test_dir/$1"
  cp -r $case_dir/ir $case_dir/layout $case_dir/report.json "$test_dir/$1/"
  echo "$test_dir/$1"
}

# Good case, with its four pictures
run_case good $case_dir 0.70 0 "^VDD +12 +3.800 mV"
for picture in VDD.drop VDD.current VSS.drop VSS.current; do
  if [ ! -s "$test_dir/good/maps/$picture.png" ]; then
    echo "ir-maps-test: good FAILED: no $picture.png"
    failed=$((failed + 1))
  fi
done

# Cut the last field off one row
output=$(broken_copy short_row)
sed -i '5s/,[^,]*$//' "$output/ir/VDD.voltage.csv"
run_case short_row "$output" 0.70 1 "FAIL .*VDD.voltage.csv line 5: 5 fields, not 6"

# Put a word where a current belongs
output=$(broken_copy bad_number)
sed -i '8s/,[^,]*$/,lots/' "$output/ir/VSS.current.csv"
run_case bad_number "$output" 0.70 1 "FAIL .*VSS.current.csv line 8: 'lots' is not a number"

# Leave out one file
output=$(broken_copy missing_file)
rm "$output/ir/VSS.current.csv"
run_case missing_file "$output" 0.70 1 "FAIL .*VSS.current.csv: missing"

# Give a supply that the sign-off's figures contradict
run_case wrong_supply $case_dir 0.63 1 "FAIL report.json gives a supply of 0.700 V, not 0.630 V"

echo "ir-maps-test: $passed passed, $failed failed"
[ $failed -eq 0 ]
