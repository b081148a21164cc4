# Global placement stage

source [file join [file dirname [info script]] common.tcl]

open_stage 3_pdn
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)

# Place once for the chain order, stitch, then place again driven by timing
global_placement -density $::place(density) -pad_left $::place(padding) -pad_right $::place(padding)
if {[info exists ::scan(stitch)]} {
    source $::scan(stitch)
} else {
    source $flow_dir/scan_stitch.tcl
}

# Buffer every port, so that the block's pins see one known cell
buffer_ports -inputs -outputs
global_placement -timing_driven -incremental -density $::place(density) -pad_left $::place(padding) -pad_right $::place(padding)

# Repair slew, capacitance and fan-out, the scan enable tree among them, and
# cut the wires that run longer than the level allows
estimate_parasitics -placement
set wire_option {}
if {[info exists ::place(max_wire_length)]} {
    set wire_option [list -max_wire_length $::place(max_wire_length)]
}
repair_design {*}$wire_option
report_stage 4_place
save_stage 4_place
