# Routed repair and final outputs stage

source [file join [file dirname [info script]] common.tcl]

open_stage 8_route {slow fast}
read_clocked_constraints
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)
set_extraction_rules_file $::platform/rcx_patterns.rules

# Repair what still misses on extracted wires, routing each round again.
# This is the scripted engineering change on the routed database, and the
# router's own repair command stands in the tools' hooks.
flow_hook routed_repair
if {![info exists ::routed_repair_done]} {
    error "final: no routed repair ran, since the hooks define none"
}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build_dir/reports/9_final_drc.rpt
set antenna_violations [check_antennas -report_file $build_dir/reports/9_final_antenna.rpt]
flow_hook wiring_check
if {![info exists ::wiring_faults]} {
    error "final: no wiring check ran, since the hooks define none"
}
set wiring_faults $::wiring_faults

# Save the database and DEF before extraction, which drops the router's patches
save_stage 9_final
file copy -force $build_dir/9_final.def $build_dir/final.def

# Write the netlist without taps, fill and decap, which have no function
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]] || [string match DECAP* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# Extract the whole design for the views and the flat timing
extract_parasitics -exact
write_spef $build_dir/final.spef
report_stage 9_final
report_gate 9_final

# Add the router's findings to the figures that CI holds against the pending list
set report [open $build_dir/reports/9_final_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set gate [open $build_dir/reports/9_final.gate a]
puts $gate "router_violations $router_violations"
puts $gate "antenna_violations $antenna_violations"
puts $gate "wiring_faults $wiring_faults"
close $gate
report_clock_skew -digits 1
