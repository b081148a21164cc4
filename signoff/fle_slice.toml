include = "signoff/fle_slice.limits.toml"
design = "designs/fle_slice.json"

[files]
synth = "build/synth/fle_slice/fle_slice.v"
def = "build/fle_slice/final.def"
gds = "build/fle_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fle_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fle_slice.shift.sdc"]

# Peak power of the sustained workload in the top's bench. The SRAM views are
# typical only, and each macro counts at the specification's peak figure on top
# of its view.
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
macro_mw.fakeram_256x128 = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The slice is tested where it stands, in the top's bench, whose locators
# need their model here too
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# Port budgets of the slice, derived in the specification, Port budgets
[[timing.port]]
name = "key_*"
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "upd_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "seed_*"
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "core_srst_n"
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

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
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
