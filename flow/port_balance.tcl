# Port register clock balance on the routed database

set block [ord::get_db_block]
set mean [mean_clock_arrival $::final(port_clock) slow]

# Find the output registers that the clock reaches early of the mean
set early [dict create]
set registers 0
foreach pin [get_fanin -to [get_ports $::final(port_outputs)] -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==CLK"]
    if {$clock_pin eq ""} {
        continue
    }
    incr registers
    set arrival [clock_arrival $clock_pin]
    set deficit [expr {$mean - $::final(port_window) - $arrival}]
    if {$deficit <= 0} {
        continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set net [[$inst findITerm CLK] getNet]
    dict lappend early [$net getName] [list $clock_pin $inst $deficit]
}
puts [format "port_balance: %d output registers, mean clock arrival %.1f ps, %d leaves with registers more than %.1f ps early" \
    $registers $mean [dict size $early] $::final(port_window)]

# Put a chain of delay buffers ahead of each leaf's early registers, beside them
if {[dict size $early]} {
    remove_fillers
}
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {name loads} $early {
    set load_pins {}
    set worst 0
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign $load clock_pin inst deficit
        lappend load_pins $clock_pin
        set worst [expr {max($worst, $deficit)}]
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / double([llength $loads]) / $dbu}] [expr {$sum_y / double([llength $loads]) / $dbu}]]
    set count [expr {int(ceil($worst / $::final(port_buffer_delay)))}]
    for {set stage 0} {$stage < $count} {incr stage} {
        insert_buffer -load_pins $load_pins -buffer_cell $::final(port_buffer) -location $location \
            -buffer_name port_clock_delay_$index -net_name port_clock_net_$index
        incr index
    }
    puts [format "port_balance: %s, %d registers up to %.1f ps early, %d buffers" $name [llength $loads] $worst $count]
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Legalise the new buffers alone, fill the rows again and route the new nets.
# The buffer names get a number appended.
if {$index} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[string match port_clock_delay_* [$inst getName]]} {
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
    filler_placement $::route(fill_cells)
    check_placement -verbose
}
global_route -end_incremental
if {$index} {
    detailed_route -output_drc $::build_dir/reports/9_port_balance_drc.rpt -droute_end_iter 64
    extract_parasitics -for_timing
    read_clocked_constraints
}
