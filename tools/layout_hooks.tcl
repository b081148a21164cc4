# Layout hooks for laypnr

# List the failing register paths by cause: logic, wire or skew
proc hook_after_repair {} {
    report_failing_paths -format tsv -slack_max 0 -file $::build_dir/reports/failing_paths.tsv
}

# Repair on extracted wires, routing and extracting each round again
proc hook_routed_repair {} {
    set design_options {}
    if {[info exists ::final(design_margin)]} {
        set margin $::final(design_margin)
        lappend design_options -slew_margin $margin -cap_margin $margin
    }

    # Buffer the nets of ports held by case analysis too
    if {[info exists ::final(repair_held_ports)] && $::final(repair_held_ports)} {
        lappend design_options -case_ports
    }
    set options {}
    if {[llength $design_options]} {
        lappend options -design_args $design_options
    }

    # Route a round for any gain, and at the end of a narrow miss shorten late nets
    if {[info exists ::final(close_narrow_miss)] && $::final(close_narrow_miss)} {
        lappend options -all_gains
    }
    repair_routed_timing -hold_margin $::final(hold_margin) -setup_margin $::final(setup_margin) {*}$options
    set ::routed_repair_done 1
}

# Count opens, dead ends and rings in the routed metal
proc hook_wiring_check {} {
    set ::wiring_faults [check_wiring]
}
