# Scan chain trace

set block [ord::get_db_block]

# Return the scan flops and scan outputs that a net reaches through buffers and inverters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Walk every chain from its scan input to its scan output
set total 0
set failures 0
# Take the chains that this level stitches, since the top's others pass
# through the slices
set chain_ports {}
if {[info exists ::scan(chain_ports)]} {
    set chain_ports $::scan(chain_ports)
} else {
    for {set index 0} {$index < $::scan(chains)} {incr index} {
        lappend chain_ports $index
    }
}
foreach index $chain_ports {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    set end ""
    while {$end eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            puts "check_scan: chain $index breaks after $length flops: [llength $loads] scan loads"
            foreach iterm [$net getITerms] {
                puts "check_scan:   net [$net getName] reaches [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) at [[$iterm getMTerm] getName]"
            }
            incr failures
            break
        }
        set load [lindex $loads 0]
        if {[string match scan_out* $load]} {
            set end $load
        } else {
            incr length
            set net [[$load findITerm QN] getNet]
        }
    }
    if {$end ne "" && $end ne "scan_out\[$index\]"} {
        puts "check_scan: chain $index ends at $end"
        incr failures
    }
    puts "check_scan: chain $index, $length flops"
    incr total $length
}

# Count the scan flops
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
puts "check_scan: $total of $flops scan flops on chains"
if {$failures || $total != $flops} {
    error "check_scan: chains are broken or incomplete"
}
