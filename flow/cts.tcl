# Clock tree stage

source [file join [file dirname [info script]] common.tcl]

open_stage 5_placed {slow fast}
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)

# Estimate clock wires on M5, whose resistance is a third of the platform's
# average, so that the tree is sized for the layers it will use
set_wire_rc -clock -layer $::cts(wire_layer)

# Detach the clock pins of the macros that the level names, so that the tree
# builder does not build them a tree of their own
set block [ord::get_db_block]
set leaf_macros {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $::cts(leaf_macros) [[$inst getMaster] getName]] < 0} {
        continue
    }
    set pin [$inst findITerm $::cts(macro_clock_pin)]
    lappend leaf_macros $inst [$pin getNet]
    $pin disconnect
}

# Build the clock tree
clock_tree_synthesis -root_buf $::cts(root_buffer) -buf_list $::cts(buffers) \
    -max_skew $::cts(max_skew) -apply_ndr root_only

# Return the nets of a clock's tree, following its buffers down from the root
proc tree_nets {root} {
    set nets [dict create [$root getName] $root]
    set open [list $root]
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $nets [$next getName]]} {
                    dict set nets [$next getName] $next
                    lappend open $next
                }
            }
        }
    }
    return $nets
}

# Clock each of those macros from a buffer of its own, placed at the macro
# and fed like the leaf buffer of its nearest register. Hung on the leaf net
# itself, the macros' load took 24 clock pins of those leaves over the clock
# slew limit (run top-19).
set macro_buffers 0
foreach {inst clock_net} $leaf_macros {
    set nets [tree_nets $clock_net]
    set pin [$inst findITerm $::cts(macro_clock_pin)]
    lassign [$pin getAvgXY] found x y
    set best_net NULL
    set best_distance 0
    foreach sink [$block getInsts] {
        set clock_pin [$sink findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![[$sink getMaster] isSequential]} {
            continue
        }
        set leaf [$clock_pin getNet]
        if {![dict exists $nets [$leaf getName]]} {
            continue
        }
        lassign [$sink getLocation] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best_net eq "NULL" || $distance < $best_distance} {
            set best_net $leaf
            set best_distance $distance
        }
    }
    if {$best_net eq "NULL"} {
        error "cts: no register leaf for [$inst getName]"
    }
    set driver NULL
    foreach iterm [$best_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "cts: leaf [$best_net getName] has no driver"
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] macro_clock_buffer_$macro_buffers]
    set buffer_net [odb::dbNet_create $block macro_clock_net_$macro_buffers]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $buffer_net
    $pin connect $buffer_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr macro_buffers
    puts [format "cts: [$inst getName] clocked beside [$best_net getName] by [$buffer getName], %.1f um from its nearest register" \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Time the tree on placed wires and align the block clocks
set_wire_rc -clock -layer $::cts(wire_layer)
estimate_parasitics -placement
read_clocked_constraints
align_block_clocks placement
set_wire_rc -clock -layer $::cts(wire_layer)
estimate_parasitics -placement
report_clock_skew -digits 1

# Repair slew and load again where the level asks, then setup at the slow
# corner and hold at both. Placement and the tree move the scan enable's
# loads after its first repair, which left one BUFx3 driving 15 SE pins of
# the locator gates with 0.687 ns of slew (run top-29).
if {[info exists ::cts(design_margin)]} {
    repair_design_held_ports_free -slew_margin $::cts(design_margin) -cap_margin $::cts(design_margin)
}
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::cts(hold_margin)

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
    repair_timing -hold -hold_margin $::cts(hold_margin)
    unset_case_analysis $test_ports
    set_case_analysis 0 $test_ports
    set_case_analysis 0 [get_ports {scan_in[*]}]
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_stage 6_cts
report_gate 6_cts
save_stage 6_cts
