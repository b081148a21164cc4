+incdir+tests/cases
rtl/fle_pkg.sv
rtl/fle_top_pkg.sv
rtl/fle_sync.sv
rtl/fle_reset_sync.sv
rtl/fle_reset_bridge.sv
rtl/fle_fifo_async.sv
rtl/fle_cfg_decoder.sv
rtl/fle_cfg_output.sv
rtl/fle_hash.sv
rtl/fle_engine.sv
rtl/fle_sram_2048x39.sv
rtl/fle_locator.sv
rtl/fle_clock_gate.sv
rtl/fle_sram_256x128.sv
rtl/fle_slice_march.sv
rtl/fle_slice_agent.sv
rtl/fle_slice_lane.sv
rtl/fle_slice.sv
rtl/fle_top.sv
sim/asap7_icg.sv
sim/fakeram_256x128.sv
sim/fakeram7_2048x39.sv
model/fle_model_pkg.sv
tb/fle_tb.sv
