# Timing repair and detailed placement stage

source [file join [file dirname [info script]] common.tcl]

open_stage 4_place
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)

# Legalize, repair setup at the slow corner, legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
source $flow_dir/check_scan.tcl

estimate_parasitics -placement
flow_hook after_repair
report_stage 5_placed
report_gate 5_placed
save_stage 5_placed
