# Routed clock balance

set block [ord::get_db_block]
set mean [mean_clock_arrival $::final(port_clock) slow]
global_route -start_incremental
set new_buffers {}

# Bring each block's clock pin back to the top's mean less the block's own
# insertion, now on routed wires. The global route had put the mean 55 ps
# above the routed one, and its delay buffers left the slices 29 to 46 ps
# late, so key_ready missed setup by 37 ps (run top-29). Delay buffers are
# removed from the pin end of the chain or added there, each counted at the
# delay of the chain's first buffer.
if {[info exists ::cts(block_clock_buffer)]} {
    foreach name $::design(slice_instances) {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        source $::design(slice_views)/${master}_ss_insertion.tcl
        set target [expr {$mean - $::block_insertion($master)}]
        set pin [$inst findITerm $::cts(block_clock_pin)]
        set arrival [clock_arrival $name/$::cts(block_clock_pin)]
        set first [$block findInst ${name}_clock_delay_0]
        if {$first eq "NULL"} {
            puts [format "port_balance: %s clock pin %.1f ps against a target of %.1f ps, no delay chain" $name $arrival $target]
            continue
        }
        set step [expr {[clock_arrival ${name}_clock_delay_0/Y] - [clock_arrival ${name}_clock_delay_0/A]}]
        set change [expr {round(($target - $arrival) / $step)}]
        set done 0
        while {$done > $change} {
            set driver NULL
            foreach iterm [[$pin getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![string match ${name}_clock_delay_* [$driver getName]]} {
                break
            }
            set feed [[$driver findITerm A] getNet]
            set old_net [$pin getNet]
            $pin disconnect
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old_net
            $pin connect $feed
            if {[$feed getWire] ne "NULL"} {
                odb::dbWire_destroy [$feed getWire]
            }
            incr done -1
        }
        lassign [$pin getAvgXY] found x y
        while {$done < $change} {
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
            $buffer setLocation $x [expr {$y - round($::cts(block_clock_delay_offset) * [$block getDbUnitsPerMicron])}]
            $buffer setPlacementStatus PLACED
            lappend new_buffers ${name}_clock_delay_$index
            if {[$clock_net getWire] ne "NULL"} {
                odb::dbWire_destroy [$clock_net getWire]
            }
            incr done
        }
        puts [format "port_balance: %s clock pin %.1f ps against a target of %.1f ps (mean %.1f, block insertion %.1f), %+d buffers of %.1f ps" \
            $name $arrival $target $mean $::block_insertion($master) $done $step]
        if {$done != $change} {
            puts "port_balance: $name has too few delay buffers to take out [expr {-$change}]"
        }
    }
}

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
remove_fillers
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

# Legalize the new buffers alone, fill the rows again and route the changed
# nets. The port buffers are matched by prefix, because insert_buffer appends
# a number to their names.
set locked {}
foreach inst [$block getInsts] {
    if {[string match port_clock_delay_* [$inst getName]] || [lsearch -exact $new_buffers [$inst getName]] >= 0} {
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
global_route -end_incremental
detailed_route -output_drc $::build_dir/reports/9_port_balance_drc.rpt -droute_end_iter 64
extract_parasitics -for_timing
read_clocked_constraints
