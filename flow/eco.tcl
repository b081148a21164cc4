# Engineering change on the routed top

source [file join [file dirname [info script]] common.tcl]

open_stage 9_final {slow fast}
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)
set_extraction_rules_file $::platform/rcx_patterns.rules
extract_parasitics -for_timing -exact
read_clocked_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slew_limit 320.0
global_route -start_incremental

# Return the pins over a share of the slew limit, or over the capacitance limit
proc limit_violators {share} {
    set_max_transition [expr {$::slew_limit * $share}] [current_design]
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set_max_transition $::slew_limit [current_design]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $line -> pin]
            && [lsearch -exact $pins $pin] < 0} {
            lappend pins $pin
        }
    }
    return $pins
}

# Return the timer's name of a database object, without the DEF escapes
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Return the worst setup slack and slew over the pins of a net
proc net_timing {net_name} {
    set slack 1e9
    set slew 0
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
        set value [get_property $pin slack_max]
        if {$value ne "INF" && $value < $slack} {
            set slack $value
        }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return [list $slack $slew]
}

# Collect the nets behind the test ports
set test_ports [get_ports {scan_en test_mode}]
set test_nets [dict create]
set queue {}
foreach port {scan_en test_mode} {
    lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $test_nets [plain_name [$net getName]]]} {
        continue
    }
    dict set test_nets [plain_name [$net getName]] 1
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
puts "eco: [dict size $test_nets] nets behind scan_en and test_mode"

# Find the pins near the limits, with the test ports released because case
# analysis hides the slews of their nets
unset_case_analysis $test_ports
set test_share 0.7
set data_share 0.95
set test_violators {}
set data_violators [dict create]
foreach pin [limit_violators $test_share] {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {[dict exists $test_nets $net]} {
        lappend test_violators $pin
    }
}
foreach pin [limit_violators $data_share] {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {![dict exists $test_nets $net]} {
        dict lappend data_violators $net $pin
    }
}
set over_limit [llength [limit_violators 1.0]]
puts "eco: $over_limit pins over the limits, [llength $test_violators] test pins over [expr {$test_share * 100}]%, [dict size $data_violators] data nets over [expr {$data_share * 100}]%"

# Record cells and masters before the change
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Buffer the test nets alone, with a 30% margin. The margin costs no timing,
# because both modes hold the test ports constant.
set_dont_touch [get_nets *]
set repair_nets {}
foreach pin $test_violators {
    lappend repair_nets [get_nets -of_objects [get_pins $pin]]
}
if {[llength $repair_nets]} {
    unset_dont_touch [lsort -unique $repair_nets]
    repair_design -slew_margin 30 -cap_margin 30
}
unset_dont_touch [get_nets *]

# Build the graph of a net's routed wire, with points on a layer as nodes
# and lengths in microns on the edges
proc route_graph {net} {
    set graph [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $graph
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        set point [odb::dbWirePath_point_get $path]
        set layer [[odb::dbWirePath_layer_get $path] getName]
        set previous [list [$point getX] [$point getY] $layer]
        if {![dict exists $graph $previous]} {
            dict set graph $previous [dict create]
        }
        while {[$paths getNextShape $shape]} {
            set point [odb::dbWirePathShape_point_get $shape]
            set layer [[odb::dbWirePathShape_layer_get $shape] getName]
            set node [list [$point getX] [$point getY] $layer]
            set length [expr {(abs([lindex $node 0] - [lindex $previous 0]) + abs([lindex $node 1] - [lindex $previous 1])) / double($::dbu)}]
            dict set graph $previous $node $length
            dict set graph $node $previous $length
            set previous $node
        }
    }
    return $graph
}

# Return the node of a graph nearest to a pin, on the lowest layer within 1 um
proc pin_node {graph iterm} {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_score 1e18
    foreach node [dict keys $graph] {
        lassign $node node_x node_y layer
        set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
        set score [expr {$distance > $::dbu ? $distance * 100 : $distance}]
        if {[regexp {^M(\d+)$} $layer -> number]} {
            set score [expr {$score + $number}]
        }
        if {$score < $best_score} {
            set best_score $score
            set best $node
        }
    }
    return $best
}

# Return distance and predecessor of every node from a source
proc shortest_paths {graph source} {
    set distance [dict create $source 0.0]
    set previous [dict create]
    set open [dict create $source 0.0]
    while {[dict size $open]} {
        set node {}
        set least 1e18
        dict for {candidate value} $open {
            if {$value < $least} {
                set least $value
                set node $candidate
            }
        }
        dict unset open $node
        dict for {next length} [dict get $graph $node] {
            set value [expr {$least + $length}]
            if {![dict exists $distance $next] || $value < [dict get $distance $next]} {
                dict set distance $next $value
                dict set previous $next $node
                dict set open $next $value
            }
        }
    }
    return [list $distance $previous]
}

# Return whether a buffer can stand at a point, clear of the macros
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round(2.0 * $dbu)}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set core [$block getCoreArea]
proc placeable {x y} {
    set margin [expr {round(2.0 * $::dbu)}]
    if {$x < [$::core xMin] + $margin || $x > [$::core xMax] - $margin || $y < [$::core yMin] + $margin || $y > [$::core yMax] - $margin} {
        return 0
    }
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# Return the placeable point nearest to a point of a route, within 4 um,
# and the wire that reaching it adds (um)
proc nearest_placeable {x y} {
    for {set reach 0} {$reach <= 4} {incr reach} {
        set step [expr {$reach * $::dbu}]
        foreach {dx dy} [list 0 [expr {-$step}] 0 $step [expr {-$step}] 0 $step 0] {
            if {[placeable [expr {$x + $dx}] [expr {$y + $dy}]]} {
                return [list [expr {$x + $dx}] [expr {$y + $dy}] [expr {2.0 * $reach}]]
            }
        }
    }
    return {}
}

# The channel under the locators is short of tracks where the engine's buses
# cross it, so a buffer there counts as this much more wire (um)
set crowded_box [list [expr {300 * $dbu}] [expr {202.5 * $dbu}] [expr {350 * $dbu}] [expr {226.6 * $dbu}]]
set crowded_cost 30.0

# Plan a buffer on the routed path from the driver to the farthest late load,
# where both halves are shortest. Returns location, load pins and the longer
# half, or nothing.
proc plan_split {net late_pins} {
    set graph [route_graph $net]
    if {[dict size $graph] == 0} {
        return {}
    }
    set driver {}
    set loads {}
    set driver_name {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            set driver_name [plain_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] == 0} {
        return {}
    }
    set source [pin_node $graph $driver]
    lassign [shortest_paths $graph $source] distance previous
    set load_nodes [dict create]
    set far {}
    set far_length -1
    foreach iterm $loads {
        set node [pin_node $graph $iterm]
        if {![dict exists $distance $node]} {
            return {}
        }
        dict set load_nodes $iterm $node
        set name [plain_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set late [expr {[lsearch -exact $late_pins $name] >= 0 || [lsearch -exact $late_pins $driver_name] >= 0}]
        if {$late && [dict get $distance $node] > $far_length} {
            set far_length [dict get $distance $node]
            set far $node
        }
    }
    if {$far eq ""} {
        return {}
    }

    # Walk back from the far load and sample each edge every micron
    set chain [list $far]
    while {[dict exists $previous [lindex $chain 0]]} {
        set chain [linsert $chain 0 [dict get $previous [lindex $chain 0]]]
    }
    set best {}
    set best_score 1e18
    lassign $::crowded_box cx0 cy0 cx1 cy1
    for {set index 1} {$index < [llength $chain]} {incr index} {
        set from [lindex $chain [expr {$index - 1}]]
        set to [lindex $chain $index]
        set start [dict get $distance $from]
        set length [expr {[dict get $distance $to] - $start}]
        set steps [expr {max(1, int($length))}]
        for {set step 0} {$step <= $steps} {incr step} {
            set share [expr {$step / double($steps)}]
            set path_x [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}]
            set path_y [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]
            set offset [nearest_placeable $path_x $path_y]
            if {$offset eq ""} {
                continue
            }
            lassign $offset x y detour
            set here [expr {$start + $share * $length}]
            set score [expr {max($here, $far_length - $here) + $detour}]
            if {$x > $cx0 && $x < $cx1 && $y > $cy0 && $y < $cy1} {
                set score [expr {$score + $::crowded_cost}]
            }
            if {$score < $best_score} {
                set best_score $score
                set best [list $x $y $here $to]
            }
        }
    }
    if {$best eq ""} {
        return {}
    }

    # The buffer drives every load whose path passes the edge it stands on
    lassign $best x y here edge_end
    set driven {}
    set longest 0
    foreach iterm $loads {
        set node [dict get $load_nodes $iterm]
        set on_path 0
        while {1} {
            if {$node eq $edge_end} {
                set on_path 1
                break
            }
            if {![dict exists $previous $node]} {
                break
            }
            set node [dict get $previous $node]
        }
        if {$on_path} {
            lappend driven [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set longest [expr {max($longest, [dict get $distance [dict get $load_nodes $iterm]] - $here)}]
        }
    }
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $driven $far_length [expr {max($here, $longest)}]]
}

# Split the late data nets on their routed paths
set split_cell BUFx4f_ASAP7_75t_SL
set_case_analysis 0 $test_ports
set split_nets {}
set split_before [dict create]
set planned_lengths [dict create]
set index 0
dict for {net_name late_pins} $data_violators {
    set net [sta::sta_to_db_net [get_nets $net_name]]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set plan [plan_split $net $late_pins]
    if {$plan eq ""} {
        puts "eco: no split for $net_name"
        continue
    }
    lassign $plan x y driven routed longer
    if {[llength $driven] == 0 || $longer > 0.75 * $routed} {
        puts [format "eco: %s kept, its best split leaves %.1f of %.1f um" $net_name $longer $routed]
        continue
    }
    dict set split_before $net_name [net_timing $net_name]
    insert_buffer -buffer_cell $split_cell -load_pins $driven -location [list $x $y] \
        -buffer_name eco_split_$index -net_name eco_split_net_$index
    set new_net [get_full_name [get_nets -of_objects [lindex $driven 0]]]
    lappend split_nets $net_name $new_net
    dict set planned_lengths $new_net $longer
    lassign [dict get $split_before $net_name] slack slew
    puts [format "eco: split %s at (%.1f, %.1f), %d loads, %.1f um routed, longer half %.1f um, slack %.1f ps, slew %.1f ps" \
        $net_name $x $y [llength $driven] $routed $longer $slack $slew]
    incr index
}
puts "eco: $index data nets split"

# Legalize the new and resized cells alone
set changed {}
set changed_names [dict create]
set new_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        incr new_cells
    } elseif {[dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        continue
    }
    lappend changed $inst
    dict set changed_names $name 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $changed_names [$inst getName]]} {
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: $new_cells new cells, [expr {[llength $changed] - $new_cells}] resized"

# Take the wires off every net whose pins changed or moved
set rerouted [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] 1
        }
    }
}
foreach name $split_nets {
    dict set rerouted [[sta::sta_to_db_net [get_nets $name]] getName] 1
}
dict for {name value} $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $rerouted] nets to route again"

# Fill the rows before routing, since fill placed after it can break spacing to wires
filler_placement $::route(fill_cells)
check_placement -verbose

# Keep the new nets near their planned length, so that the router does not
# send them round again
set ::eco_planned_lengths $planned_lengths
flow_hook eco_net_routing

global_route -end_incremental
detailed_route -output_drc $build_dir/reports/9_eco_drc.rpt -droute_end_iter 64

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

# Route the nets of any violation again from scratch
lassign [router_violations $build_dir/reports/9_eco_drc.rpt] violations nets
puts "eco: $violations router violations after the detailed route"
for {set try 1} {$violations > 0 && $try <= 3} {incr try} {
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/9_eco_reroute_drc.rpt -droute_end_iter 64
    lassign [router_violations $build_dir/reports/9_eco_reroute_drc.rpt] violations nets
    puts "eco: $violations router violations after rerouting try $try"
}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build_dir/reports/9_eco_final_drc.rpt
set antenna_violations [check_antennas -report_file $build_dir/reports/9_eco_antenna.rpt]
flow_hook wiring_check

# Save the database and DEF before extraction, which drops the router's patches
save_stage 9_eco
file copy -force $build_dir/9_eco.def $build_dir/final.def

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

# Compare each split net's loads with their timing before the change
dict for {net_name before} $split_before {
    lassign $before slack_before slew_before
    foreach {from to} $split_nets {
        if {$from eq $net_name} {
            lassign [net_timing $to] slack_after slew_after
            lassign [net_timing $from] slack_driver slew_driver
            puts [format "eco: check %s slack %.1f -> %.1f ps, slew %.1f -> %.1f ps" $net_name \
                $slack_before [expr {min($slack_after, $slack_driver)}] $slew_before [expr {max($slew_after, $slew_driver)}]]
        }
    }
}

unset_case_analysis $test_ports
puts "eco: [llength [limit_violators 1.0]] pins over the limits after the change, $over_limit before"
set_case_analysis 0 $test_ports
report_stage 9_eco
report_gate 9_eco

# Add the router's findings to the figures of the gate
set report [open $build_dir/reports/9_eco_final_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set gate [open $build_dir/reports/9_eco.gate a]
puts $gate "router_violations $router_violations"
puts $gate "antenna_violations $antenna_violations"
puts $gate "wiring_faults $::wiring_faults"
puts $gate "cells_added $new_cells"
close $gate
