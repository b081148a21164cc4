# The bump feed points are generated from the final layout by make fle_top-bumps
# and committed, since the outline is fixed
include = ["signoff/fle_top.limits.toml", "signoff/fle_top.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/fle_top/fle_top.v"
def = "build/fle_top/final.def"
gds = "build/fle_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fle_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fle_top.shift.sdc"]

# Peak power of the sustained workload. The SRAM views are typical only, and
# each macro counts at the specification's peak figure on top of its view.
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
macro_mw.fakeram7_2048x39 = 2.0

[[rebuilt]]
committed = "signoff/fle_top.bumps.toml"
built = "build/fle_top/bumps.toml"

# A stuck cell in one locator word, which the memory BIST run must find
[[fault]]
patch = "tests/faults/locator_stuck_bit.patch"
fails = "bench"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fle_slice"
lef = "build/fle_slice/views/fle_slice.lef"
gds = "build/fle_slice/final.gds"
lib = { slow = "build/fle_slice/views/fle_slice_ss.lib", typical = "build/fle_slice/views/fle_slice_tt.lib", fast = "build/fle_slice/views/fle_slice_ff.lib" }
report = "build/signoff/fle_slice/report.json"

[[allow]]
what = "constant_output"
names = ["res_flow_id[11]", "res_flow_id[12]", "res_flow_id[24]", "res_flow_id[25]", "res_flow_id[38]", "res_flow_id[51]", "res_flow_id[63]", "res_flow_id[76]"]
reason = "the slice-number bits of a flow ID are the lane's slice number when it hits; the bits that are 0 in that number are 0 always"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# Test ports and the rest, budgets of the project's own
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Clock-domain crossings between core_clk and cfg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.rd_gray_q", "u_cmd_fifo.wr_gray_q", "u_rsp_fifo.rd_gray_q", "u_rsp_fifo.wr_gray_q", "u_fifo_reset.cfg_req_q", "u_fifo_reset.core_req_q", "u_fifo_reset.u_cfg_req_sync.sync_q", "u_fifo_reset.u_core_req_sync.sync_q"]
reason = "Gray-coded FIFO pointers, and the request and acknowledge levels of the reset bridge that resets both halves of each FIFO together; each goes through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.meta_q"]
reason = "asynchronous core reset port, asserted and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.u_sync.meta_q"]
reason = "asynchronous configuration reset port, asserted and released through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.mem"]
to = ["u_engine.cmd_q"]
reason = "command FIFO words, read by the engine only at an address that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_rsp_fifo.mem"]
to = ["u_output.data_q"]
reason = "response FIFO words, read by the output serializer only at an address that the synchronized write pointer shows as written"
