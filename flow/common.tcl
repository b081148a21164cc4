# Layout session setup

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $platform
}
set lib_dir $platform/lib/NLDM
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/route_settings.tcl

# Apply the settings of a trial run over the level's own
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source $::env(FLOW_VARIANT)
}

set_thread_count $::place(threads)

# Run a step hook, if the make include names a hooks file
proc flow_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
        source $::env(FLOW_HOOKS)
        if {[info commands hook_$name] ne ""} {
            hook_$name
        }
    }
}

# Read technology, cells and macros, for one corner or for several
proc read_views {corners} {
    set platform $::platform
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $::design(macro_lefs) {
        read_lef $lef
    }
    foreach corner $corners {
        set option {}
        if {[llength $corners] > 1} {
            set option [list -corner $corner]
        }
        set tag [dict get {slow SS fast FF typical TT} $corner]
        foreach vt {LVT RVT SLVT} {
            read_liberty {*}$option $::lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty {*}$option $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty {*}$option $::lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty {*}$option $::lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
            read_liberty {*}$option $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        }
        foreach lib $::design(macro_libs_$corner) {
            read_liberty {*}$option $lib
        }
    }
}

# Read the constraints, by default with the test ports free so that repair
# also sees the shift paths
proc read_constraints {} {
    set ::free_test_ports 1
    if {[info exists ::place(free_test_ports)]} {
        set ::free_test_ports $::place(free_test_ports)
    }
    read_sdc $::design(sdc)
    source $::platform/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDFL* ICG*}
}

# Open the database of an earlier stage, at the slow corner unless told
proc open_stage {name {corners slow}} {
    read_views $corners
    read_db $::build_dir/$name.odb
    read_constraints
}

# Time the built clock tree and the port budgets from its mean arrival
# Load or estimate the parasitics before the call. Read on bare wires, the
# budgets took a reference register up to 130 ps earlier than sign-off did
# (run top-22). Each call replaces the port delays of the one before.
proc read_clocked_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

# Repair slew, capacitance and fan-out on every net
# Repair skips the nets of ports held by case analysis, so the level's held
# ports are released for it and held again afterwards.
proc repair_design_held_ports_free {args} {
    set held {}
    if {[info exists ::place(buffer_held_ports)]} {
        set held [get_ports $::place(buffer_held_ports)]
    }
    if {[llength $held]} {
        unset_case_analysis $held
    }
    repair_design {*}$args
    if {[llength $held]} {
        set_case_analysis 0 $held
    }
}

# Save a stage as database and DEF
proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    puts "saved $::build_dir/$name.odb"
}

# Report setup slack, hold slack and the worst paths
proc report_stage {name} {
    set report $::build_dir/reports/$name.rpt
    file mkdir [file dirname $report]
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -max -digits 1 > $report
    report_tns -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report
}

# Write the figures that CI holds against the pending list
proc report_gate {name} {
    set gate [open $::build_dir/reports/$name.gate w]
    puts $gate "setup_slack_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
    puts $gate "hold_slack_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
    with_output_to_variable setup_text {check_setup -verbose}
    set problems [llength [lsearch -all -inline -not [split $setup_text "\n"] {}]]
    puts $gate "check_setup_lines $problems"
    foreach line [split $setup_text "\n"] {
        if {$line ne ""} {
            puts $gate "check_setup: $line"
        }
    }
    foreach net {VDD VSS} {
        # Check a grid fed at bumps without terminals, since it has no supply pin
        set options {}
        if {[llength [[[ord::get_db_block] findNet $net] getBTerms]] == 0} {
            lappend options -dont_require_terminals
        }
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            puts $gate "grid_$net fail"
        } else {
            puts $gate "grid_$net ok"
        }
    }
    close $gate
}

# Return the midpoint of the early and late rising clock arrival at a pin
proc clock_arrival {pin} {
    set options {}
    if {[llength [sta::scenes]] > 1} {
        set options [list -scene slow]
    }
    with_output_to_variable text {report_arrival {*}$options -digits 3 [get_pins $pin]}
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "clock_arrival: no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# Delay each block's clock until the mean arrival at its registers meets the
# mean at the top's registers, from which every port budget counts. The tree
# builder balances a block pin against its longest insertion instead, which
# left the slices' registers about 90 ps early and their key inputs 35 ps
# short (run top-21). Each buffer added at the pin gives about 17 ps at SS.
proc align_block_clocks {parasitics} {
    if {![info exists ::cts(block_clock_buffer)]} {
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set corner [expr {[llength [sta::scenes]] > 1 ? "slow" : ""}]
    set top_mean [mean_clock_arrival [lindex $::cts(block_clock) 0] {*}$corner]
    foreach name $::design(slice_instances) {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        source $::design(slice_views)/${master}_ss_insertion.tcl
        set target [expr {$top_mean - $::block_insertion($master)}]
        set pin [$inst findITerm $::cts(block_clock_pin)]
        lassign [$pin getAvgXY] found x y
        set added 0
        while {[set arrival [clock_arrival $name/$::cts(block_clock_pin)]] < $target - $::cts(block_clock_tolerance)} {
            if {$added >= $::cts(block_clock_max_buffers)} {
                puts [format "cts: %s still %.1f ps early after %d buffers" $name [expr {$target - $arrival}] $added]
                break
            }
            set index 0
            while {[$block findInst ${name}_clock_delay_$index] ne "NULL"} {
                incr index
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::cts(block_clock_buffer)] ${name}_clock_delay_$index]
            set delayed_net [odb::dbNet_create $block ${name}_clock_delay_net_$index]
            $delayed_net setSigType CLOCK
            set clock_net [$pin getNet]
            $pin disconnect
            [$buffer findITerm A] connect $clock_net
            [$buffer findITerm Y] connect $delayed_net
            $pin connect $delayed_net
            $buffer setLocation $x [expr {$y - round($::cts(block_clock_delay_offset) * $dbu)}]
            $buffer setPlacementStatus PLACED
            estimate_parasitics -$parasitics
            incr added
        }
        puts [format "cts: %s clock pin at %.1f ps for a target of %.1f ps (top mean %.1f, block insertion %.1f), %d buffers added" \
            $name $arrival $target $top_mean $::block_insertion($master) $added]
    }
}

