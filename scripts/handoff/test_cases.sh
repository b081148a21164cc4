#!/usr/bin/env bash
# Hand-off checks on the small block, good and broken

set -uo pipefail
cd "$(dirname "$0")/../.."
case_dir=tests/cases/handoff
test_dir=build/handoff/test
rm -rf "$test_dir"
mkdir -p "$test_dir"
cell_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
passed=0
failed=0

# Run case $1 as the command after it. It must exit with $2 and print a line
# that matches the pattern $3.
run_case() {
  local name=$1 expected_exit=$2 pattern=$3
  shift 3
  "$@" > "$test_dir/$name.log" 2>&1
  local status=$?
  if [ $status -eq "$expected_exit" ] && grep -qE -- "$pattern" "$test_dir/$name.log"; then
    echo "handoff-test: $name passed (exit $status): $(grep -m 1 -E -- "$pattern" "$test_dir/$name.log")"
    passed=$((passed + 1))
  else
    echo "handoff-test: $name FAILED: exit $status, expected $expected_exit and '$pattern'"
    tail -n 5 "$test_dir/$name.log"
    failed=$((failed + 1))
  fi
}

abstract() {
  python3 scripts/handoff/check_abstract.py --top mini_block --lef "$case_dir/$1" \
    --def "$case_dir/mini.def" --netlist "$case_dir/mini.v"
}

budgets() {
  python3 scripts/handoff/check_budgets.py --top mini_block --liberty "$case_dir/$1" --sdc "$case_dir/$2" \
    --insertion "$case_dir/mini_ss_insertion.tcl" --cell-lib "$cell_lib" --table "$test_dir/$3.tsv"
}

# Abstract against the layout
run_case abstract_good 0 "mini_block pass" abstract mini.lef
run_case abstract_size 1 "LEF size .* differs from the DEF die" abstract bad_size.lef
run_case abstract_missing_pin 1 "port scan_en has no pin in the LEF" abstract bad_missing_pin.lef
run_case abstract_layer 1 "pin d\[1\] is on \['M6'\] in the LEF, \['M4'\] in the DEF" abstract bad_layer.lef
run_case abstract_supply 1 "LEF pin VSS is neither a port nor a DEF pin" abstract bad_supply.lef
run_case abstract_outside 1 "LEF pin q shape .* leaves the outline" abstract bad_outside.lef

# Timing view against the budgets
run_case budgets_good 0 "mini_block pass" budgets mini_ss.lib mini.func.sdc budgets_good
run_case budgets_late_output 1 "q clock to output, late misses its budget" budgets bad_late_ss.lib mini.func.sdc late
run_case budgets_hold 1 "d\[0\] hold misses its budget" budgets bad_hold_ss.lib mini.func.sdc hold
run_case budgets_no_arc 1 "d\[1\] has no setup_rising arc" budgets bad_no_arc_ss.lib mini.func.sdc no_arc
run_case budgets_same_signal 1 "q is the same signal as q_missing, which is no pin" budgets bad_same_signal_ss.lib mini.func.sdc same_signal
run_case budgets_unread_sdc 1 "set_clock_latency is not read" budgets mini_ss.lib bad_unread.func.sdc unread
run_case budgets_missing_view 1 "FAIL, .*absent_ss.lib" budgets absent_ss.lib mini.func.sdc missing

# Netlist, parasitics and constraints in the timer
read_back() {
  READ_TOP=mini_block READ_NETLIST=$case_dir/mini.v READ_SPEF=$case_dir/$1 READ_SDC=$case_dir/$2 \
    READ_LIBS="$cell_libs" READ_LOG=$test_dir/$3_timer.log READ_THREADS=1 READ_TIMEOUT=300 scripts/handoff/read_back.sh
}
cell_libs="$(ls "$(dirname "$cell_lib")"/asap7sc7p5t_*_RVT_SS_nldm_*.lib* | tr '\n' ' ') $cell_lib"
run_case read_back_good 0 "mini_block pass" read_back mini.spef mini.func.sdc good
run_case read_back_unannotated 1 "drivers with loads but no parasitics: join_and/Y" read_back bad_unannotated.spef mini.func.sdc unannotated
run_case read_back_unknown_port 1 "port 'd\[2\]' not found" read_back mini.spef bad_port.func.sdc unknown_port

echo "handoff-test: $passed passed, $failed failed"
[ $failed -eq 0 ]
