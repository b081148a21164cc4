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
lib = { slow = "build/fle_slice/views/fle_slice_ss.lib", fast = "build/fle_slice/views/fle_slice_ff.lib" }
report = "build/signoff/fle_slice/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"
