# Global routing stage

source [file join [file dirname [info script]] common.tcl]

open_stage 6_cts {slow fast}
estimate_parasitics -placement
read_clocked_constraints
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)

# Keep a share of each layer's tracks free for the detailed route
foreach {layer share} $::route(adjustments) {
    set_global_routing_layer_adjustment $layer $share
}

# Route on the gcell grid and keep the congestion report
global_route -congestion_report_file $build_dir/reports/7_congestion.rpt -verbose

# Repair setup and hold on the global route's wires
estimate_parasitics -global_routing
read_clocked_constraints
align_block_clocks global_routing
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::route(hold_margin)

# Repair hold in shift mode as well, where the scan inputs and the hops
# between chain flops are timed. The functional constraints hold them off,
# which left scan_in[32] 70 ps short of hold in shift mode at sign-off (run
# top-19). Hold does not depend on the period, so the functional clocks and
# margin are kept.
if {[info exists ::route(shift_hold_repair)] && $::route(shift_hold_repair)} {
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    unset_case_analysis [get_ports {scan_in[*]}]
    set_case_analysis 1 $test_ports
    repair_timing -hold -hold_margin $::route(hold_margin)
    unset_case_analysis $test_ports
    set_case_analysis 0 $test_ports
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

# Legalize the repair and route what it moved
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/reports/7_congestion_final.rpt

# Fill the rows now, since fill placed after the detailed route can break spacing to wires
filler_placement $::route(fill_cells)
check_placement -verbose

estimate_parasitics -global_routing
report_clock_skew -digits 1
report_stage 7_global_route
report_gate 7_global_route
save_stage 7_global_route
