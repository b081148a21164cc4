# fle_slice pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set keepout $::pins(edge_keepout)
set middle [expr {$width / 2}]

# Return the lane of a key or result port bit, or -1
proc port_lane {base bit} {
    switch -- $base {
        key_valid - key_ready - res_valid - res_hit { return $bit }
        key_flow { return [expr {$bit / 320}] }
        key_tag - res_tag { return [expr {$bit / 16}] }
        res_flow_id { return [expr {$bit / 11}] }
    }
    return -1
}

# Sort the ports by edge and region
set groups [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base bit]} {
        error "pin_place: cannot read port name $name"
    }
    switch -glob -- $base {
        key_* {
            set region [format "bottom:%.3f-%.3f" \
                {*}[expr {[port_lane $base $bit] == 0 ? [list $keepout [expr {$middle - 4}]] : [list [expr {$middle + 4}] [expr {$width - $keepout}]]}]]
        }
        core_clk {
            set region [format "bottom:%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]]
        }
        scan_en - test_mode {
            set region [format "bottom:%.3f-%.3f" [expr {$middle - 3}] [expr {$middle + 3}]]
        }
        res_* {
            # Keep the results at the ends of the north edge, clear of the
            # top's locators over the quarter points of the slice. Under the
            # locators they crowded the channel, and its global route
            # overflowed (run top-24).
            set region [format "top:%.3f-%.3f" \
                {*}[expr {[port_lane $base $bit] == 0 ? [list $keepout [expr {0.12 * $width}]] : [list [expr {0.88 * $width}] [expr {$width - $keepout}]]}]]
        }
        core_srst_n {
            set region [format "top:%.3f-%.3f" [expr {$middle - 1}] [expr {$middle + 1}]]
        }
        upd_* - seed_* {
            set region [format "top:%.3f-%.3f" [expr {0.12 * $width + 1}] [expr {0.88 * $width - 1}]]
        }
        scan_in - scan_out {
            # Start and end the chains on the south edge beside the clock.
            # The routed slice's abstract blocks M4 up to its edges, which
            # left side pins without access at the top (run top-12).
            set region [format "bottom:%.3f-%.3f" [expr {$middle - 4}] [expr {$middle + 4}]]
        }
        default {
            error "pin_place: no place for port $name"
        }
    }
    dict lappend groups $region $name
}

# Place the pins by region
dict for {region names} $groups {
    set_io_pin_constraint -pin_names $names -region $region
}
place_pins -hor_layers $::pins(horizontal_layer) -ver_layers $::pins(vertical_layer) \
    -corner_avoidance $keepout -min_distance 0.096
