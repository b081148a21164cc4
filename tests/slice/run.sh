#!/bin/sh
# Slice smoke bench
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/slice_rtl/bench}
mkdir -p "$out"

# Build the bench
echo "building the slice bench in $out"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module fle_slice_tb -Mdir "$out/obj" \
  "$root/rtl/fle_pkg.sv" \
  "$root/rtl/fle_hash.sv" \
  "$root/rtl/fle_clock_gate.sv" \
  "$root/rtl/fle_sram_256x128.sv" \
  "$root/rtl/fle_slice_lane.sv" \
  "$root/rtl/fle_slice_agent.sv" \
  "$root/rtl/fle_slice_march.sv" \
  "$root/rtl/fle_slice.sv" \
  "$root/sim/fakeram_256x128.sv" \
  "$root/sim/asap7_icg.sv" \
  "$root/tests/slice/fle_slice_tb.sv" > "$out/build.log" 2>&1

# Run from a zero start and from random starts
status=0
for run in "1 0" "2 2" "3 2" "4 1"; do
  set -- $run
  echo "run seed $1, register start $2"
  if ! "$out/obj/Vfle_slice_tb" +seed=$1 +verilator+seed+$1 +verilator+rand+reset+$2 > "$out/run_$1.log" 2>&1; then
    status=1
  fi
  verdict=$(grep -v '^- ' "$out/run_$1.log" | tail -n 1)
  echo "  $verdict"
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$out/run_$1.log"; then
    status=1
  fi
done

exit $status
