include = "signoff/fle_top.limits.toml"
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
