# fle_top bump grid

# Return the bump centres {xs ys} of an array centred on the die
proc bump_grid {die_width die_height} {
    set pitch $::power(bump_pitch)
    set pad $::power(pad_size)
    set result {}
    foreach size [list $die_width $die_height] {
        set count [expr {int(floor(($size - $pad) / $pitch)) + 1}]
        set first [expr {($size - ($count - 1) * $pitch) / 2.0}]
        set centres {}
        for {set i 0} {$i < $count} {incr i} {
            lappend centres [expr {round(($first + $i * $pitch) * 1000) / 1000.0}]
        }
        lappend result $centres
    }
    return $result
}

# Return the net of bump column i, row j: VDD and VSS alternate as a checkerboard
proc bump_net {i j} {
    return [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
}
