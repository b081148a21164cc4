# Scan chain procedures

if {![info exists ::scan(no_end)]} {
    set ::scan(no_end) {}
}

proc inst_x {inst} { return [lindex [$inst getLocation] 0] }
proc inst_y {inst} { return [lindex [$inst getLocation] 1] }

# Cut a list of instances, sorted by key, into count runs of nearly equal length
proc cut_runs {insts count key} {
    set sorted [lsort -command [list compare_by $key] $insts]
    set runs {}
    set total [llength $sorted]
    for {set i 0} {$i < $count} {incr i} {
        lappend runs [lrange $sorted [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    }
    return $runs
}

proc compare_by {key a b} {
    return [expr {[$key $a] - [$key $b]}]
}

# Order flops into chains, the west half first and then the east, each half
# cut into bands from south to north. A chain runs out along the south part of
# its band and back along the north part, so it starts and ends at the outer
# edge.
proc order_chains {flops count} {
    set chains {}
    set halves [cut_runs $flops 2 inst_x]
    foreach half $halves side {west east} {
        foreach band [cut_runs $half [expr {$count / 2}] inst_y] {
            lassign [cut_runs $band 2 inst_y] out back
            set out [lsort -command [list compare_by inst_x] $out]
            set back [lreverse [lsort -command [list compare_by inst_x] $back]]
            if {$side eq "east"} {
                set out [lreverse $out]
                set back [lreverse $back]
            }
            lappend chains [concat $out $back]
        }
    }
    return $chains
}

# Return the net on a port, making one if the port has none
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Return the net on an output pin, making one if the pin has none
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# Drive a scan output from a net. The output's buffer from synthesis stays as
# port buffer, and a tie cell left without loads goes.
proc drive_output {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    set driver NULL
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
    }
    if {$driver ne "NULL" && [[$driver getMaster] isCore] && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
        if {$tie_net ne "NULL"} { remove_tie $tie_net }
    } else {
        $bterm disconnect
        $bterm connect $net
        if {$old ne "NULL"} { remove_tie $old }
    }
}

# Remove the tie cells of a net left without loads
proc remove_tie {net} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $net
    }
}

# A chain must not end on a flop whose output is a port or that matches the
# level's no-end patterns (first stages of synchronizers)
proc may_end {inst} {
    if {[llength [[output_net $inst QN] getBTerms]]} { return 0 }
    foreach pattern $::scan(no_end) {
        if {[string match $pattern [$inst getName]]} { return 0 }
    }
    return 1
}

# Stitch one chain from scan_in[index] to scan_out[index]
proc stitch_chain {chain index} {
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i > 0 && ![may_end [lindex $chain $i]]} {incr i -1} {}
    if {$i != $last} {
        set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    }
    set previous [port_net scan_in\[$index\]]
    foreach flop $chain {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [output_net $flop QN]
    }
    drive_output scan_out\[$index\] $previous
    puts "scan_stitch: chain $index has [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
