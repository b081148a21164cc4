`verilator_config
// Chains 32 to 35 are stitched in layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/fle_top.sv" -match "*scan_in*"
// The engine reads indices and bank of a locator entry, never its fingerprint or pad
lint_off -rule UNUSEDSIGNAL -file "*rtl/fle_engine.sv" -match "*loc_rdata*"
