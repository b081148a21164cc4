# fle_top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set vertical $::pins(vertical_layer)
set horizontal $::pins(horizontal_layer)

# Return the lane of a key or result port bit, or -1
proc port_lane {name} {
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        return -1
    }
    switch -- $base {
        key_valid - key_ready - res_valid - res_hit { return $bit }
        key_flow { return [expr {$bit / 320}] }
        key_tag - res_tag { return [expr {$bit / 16}] }
        res_flow_id { return [expr {$bit / 13}] }
    }
    return -1
}

# Return the x of the slice pin that a port drives or reads directly, or {}
proc slice_pin_x {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] getName] eq $::design(slice_cell)} {
            set box [$iterm getBBox]
            return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
        }
    }
    return {}
}

# Collect the lane ports
set south {}
set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set lane [port_lane $name]
    if {$lane < 0} {
        continue
    }
    if {[string match key_* $name]} {
        lappend south [list $name $lane]
    } else {
        lappend north [list $name $lane]
    }
}

# Return the x span of a lane: its half of the slice below
proc lane_span {lane} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst [lindex $::design(slice_instances) [expr {$lane / 2}]]]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set half [expr {([$box xMax] - [$box xMin]) / 2.0 / $dbu}]
    set start [expr {$x0 + ($lane % 2) * $half}]
    return [list [expr {$start + 1.0}] [expr {$start + $half - 1.0}]]
}

# Place lane ports over the slice pins they connect to, and the rest of each
# lane next to them
proc place_lanes {items edge_y} {
    set block [ord::get_db_block]
    set matched [dict create]
    set unmatched [dict create]
    foreach item $items {
        lassign $item name lane
        set x [slice_pin_x [$block findBTerm $name]]
        if {$x eq {}} {
            dict lappend unmatched $lane $name
            continue
        }
        dict lappend matched $lane $x
        place_pin -pin_name $name -layer $::pins(vertical_layer) -location [list $x $edge_y] -force_to_die_boundary
    }
    dict for {lane names} $unmatched {
        lassign [lane_span $lane] x0 x1
        set anchor [expr {($x0 + $x1) / 2}]
        if {[dict exists $matched $lane]} {
            set xs [lsort -real [dict get $matched $lane]]
            set anchor [expr {[lindex $xs end] + 1.0}]
            if {$anchor > $x1 - 5.0} {
                set anchor [expr {[lindex $xs 0] - 1.0 - 0.48 * [llength $names]}]
            }
        }
        set index 0
        foreach name [lsort -dictionary $names] {
            set x [expr {$anchor + 0.48 * $index}]
            place_pin -pin_name $name -layer $::pins(vertical_layer) -location [list $x $edge_y] -force_to_die_boundary
            incr index
        }
    }
    return [list [llength [concat {*}[dict values $matched]]] [llength [concat {*}[dict values $unmatched]]]]
}

# Place the key and result pins
lassign [place_lanes $south 0] direct spread
puts "pins: $direct key pins under their slice pins, $spread beside them"
lassign [place_lanes $north $die_height] direct spread
puts "pins: $direct result pins over their slice pins, $spread beside them"

# Place the core clock at the centre of the south edge
place_pin -pin_name core_clk -layer $vertical -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# Keep the configuration stream, resets and test ports on the west edge
set keepout $::pins(edge_keepout)
set slice_box [[$block findInst [lindex $::design(slice_instances) 0]] getBBox]
set slice_top [expr {[$slice_box yMax] / double($dbu)}]
set west_config {}
set west_test {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getFirstPinPlacementStatus] ne "NONE" && [$bterm getFirstPinPlacementStatus] ne "UNPLACED"} {
        continue
    }
    if {[string match cfg_* $name] || [string match *_rst_n $name]} {
        lappend west_config $name
    } elseif {[$bterm getSigType] ni {POWER GROUND}} {
        lappend west_test $name
    }
}
if {[llength $west_config]} {
    set_io_pin_constraint -pin_names $west_config -region left:[expr {$slice_top}]-[expr {$die_height - $keepout}]
}
if {[llength $west_test]} {
    set_io_pin_constraint -pin_names $west_test -region left:[expr {$keepout}]-[expr {$slice_top}]
}
place_pins -hor_layers $horizontal -ver_layers $vertical
puts "pins: [llength $west_config] configuration and reset pins, [llength $west_test] test pins on the west edge"
