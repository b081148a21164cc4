#!/bin/sh
# Top unit benches
set -e
cd "$(dirname "$0")/../.."
out=build/top_rtl/units
mkdir -p "$out"

# Lint the top level
echo "lint fle_top"
verilator --lint-only -Wall --top-module fle_top tests/top_units/lint.vlt \
    rtl/fle_pkg.sv rtl/fle_top_pkg.sv rtl/fle_hash.sv rtl/fle_clock_gate.sv rtl/fle_sram_256x128.sv \
    rtl/fle_slice_march.sv rtl/fle_slice_agent.sv rtl/fle_slice_lane.sv rtl/fle_slice.sv \
    rtl/fle_sync.sv rtl/fle_reset_sync.sv rtl/fle_reset_bridge.sv rtl/fle_fifo_async.sv \
    rtl/fle_cfg_decoder.sv rtl/fle_cfg_output.sv rtl/fle_sram_2048x39.sv rtl/fle_locator.sv \
    rtl/fle_engine.sv rtl/fle_top.sv sim/fakeram7_2048x39.sv sim/fakeram_256x128.sv sim/asap7_icg.sv \
    > "$out/lint.log" 2>&1 || true
grep -E "^%(Warning|Error)" "$out/lint.log" | grep -v "fle_slice\|asap7_icg\|Exiting" || echo "lint: no findings in the top's own files"

# Build and run one bench over a few seeds
run_bench() {
    top=$1
    shift
    echo "build $top"
    verilator --binary --timing -Wno-fatal --top-module "$top" -Mdir "$out/$top" -j 2 "$@" > "$out/$top.build.log" 2>&1
    for seed in 1 2 3; do
        "$out/$top/V$top" +seed=$seed > "$out/$top.$seed.log" 2>&1
        echo "$top seed $seed: $(grep -E '^BENCH' "$out/$top.$seed.log" || echo 'BENCH FAIL (no verdict)')"
        grep -q '^BENCH PASS' "$out/$top.$seed.log"
    done
}

# Run the FIFO and decoder benches
run_bench fifo_tb rtl/fle_sync.sv rtl/fle_reset_sync.sv rtl/fle_reset_bridge.sv rtl/fle_fifo_async.sv \
    tests/top_units/fifo_tb.sv
run_bench decoder_tb rtl/fle_top_pkg.sv rtl/fle_sync.sv rtl/fle_fifo_async.sv rtl/fle_cfg_decoder.sv \
    tests/top_units/decoder_tb.sv
echo "top unit benches passed"
