# Routed repair and final outputs stage

source [file join [file dirname [info script]] common.tcl]

open_stage 8_route {slow fast}
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)
set_extraction_rules_file $::platform/rcx_patterns.rules
extract_parasitics -for_timing
read_clocked_constraints

# Balance the port register clocks where the level asks
if {[info exists ::final(port_outputs)]} {
    source $flow_dir/port_balance.tcl
}

# Repair what still fails on extracted wires, routing again after each round.
# The repair itself is the routed_repair hook, and the stage stops without it.
flow_hook routed_repair
if {![info exists ::routed_repair_done]} {
    error "final: no routed repair ran, since the hooks define none"
}

# Return the violations of a router report and the nets that they name
proc router_violations {file} {
    set report [open $file]
    set text [read $report]
    close $report
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {[lsearch -exact $nets $name] < 0} {
            lappend nets $name
        }
    }
    return [list [regexp -all -line {^\s*violation type} $text] $nets]
}

# Reroute from scratch the nets of any violation that the repair's last route
# left. A short on M4 in the channel under the locators survived two more
# detailed routes and stopped the extraction (run top-18).
detailed_route -check_only -output_drc $build_dir/reports/9_repair_drc.rpt
lassign [router_violations $build_dir/reports/9_repair_drc.rpt] violations nets
puts "final: $violations router violations after the routed repair"
set block [ord::get_db_block]
for {set try 1} {$violations > 0 && $try <= 3} {incr try} {
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/9_reroute_drc.rpt -droute_end_iter 64
    lassign [router_violations $build_dir/reports/9_reroute_drc.rpt] violations nets
    puts "final: $violations router violations after rerouting try $try"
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
read_clocked_constraints
report_stage 9_final
report_gate 9_final

# Add the router's findings to the gate figures
set report [open $build_dir/reports/9_final_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set gate [open $build_dir/reports/9_final.gate a]
puts $gate "router_violations $router_violations"
puts $gate "antenna_violations $antenna_violations"
puts $gate "wiring_faults $wiring_faults"
close $gate
report_clock_skew -digits 1
