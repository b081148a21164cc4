# Detailed routing stage

source [file join [file dirname [info script]] common.tcl]

open_stage 7_global_route {slow fast}
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)

# Run the detailed route and check antennas
detailed_route -output_drc $build_dir/reports/8_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/reports/8_route_antenna.rpt

# Save before extraction, which drops the router's patches
save_stage 8_route

# Time on extracted wires
set_extraction_rules_file $::platform/rcx_patterns.rules
extract_parasitics -for_timing
read_clocked_constraints
report_stage 8_route
report_gate 8_route
