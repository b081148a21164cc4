# Layout hooks for laypnr

# List the failing register paths by cause: logic, wire or skew
proc hook_after_repair {} {
    report_failing_paths -format tsv -slack_max 0 -file $::build_dir/reports/failing_paths.tsv
}

# Repair on extracted wires, routing and extracting each round again
proc hook_routed_repair {} {
    set design_args {}
    if {[info exists ::final(design_margin)]} {
        set margin $::final(design_margin)
        set design_args [list -design_args [list -slew_margin $margin -cap_margin $margin]]
    }
    repair_routed_timing -hold_margin $::final(hold_margin) -setup_margin $::final(setup_margin) {*}$design_args
    set ::routed_repair_done 1
}

# Count opens, dead ends and rings in the routed metal
proc hook_wiring_check {} {
    set ::wiring_faults [check_wiring]
}
