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

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"
