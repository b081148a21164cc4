# fle_top scan stitch

source [file join $::flow_dir scan_chains.tcl]

# Return the clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            foreach input [[$term getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return {}
}

# Sort the scan flops by clock
set block [ord::get_db_block]
set domains [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port'"
    }
    dict lappend domains $port $inst
}

# Order a domain into chains: cut it into columns west to east, and run each
# chain out along the south half of its column and back along the north half
proc order_columns {flops count} {
    set chains {}
    foreach column [cut_runs $flops $count inst_x] {
        lassign [cut_runs $column 2 inst_y] out back
        set out [lsort -command [list compare_by inst_x] $out]
        set back [lreverse [lsort -command [list compare_by inst_x] $back]]
        lappend chains [concat $out $back]
    }
    return $chains
}

# Stitch the core chains 32 to 34 and the configuration chain 35
foreach {clock chains} [list core_clk $::scan(core_chains) cfg_clk $::scan(cfg_chains)] {
    set flops [dict get $domains $clock]
    if {[llength $flops] < [llength $chains]} {
        error "scan_stitch: [llength $flops] $clock flops for [llength $chains] chains"
    }
    foreach chain [order_columns $flops [llength $chains]] index $chains {
        stitch_chain $chain $index
    }
}

# Buffer the scan input of each of these chains. The functional constraints
# hold the scan inputs by case analysis, so the later port buffering skips
# them, and scan_in[32] reached its first flop unbuffered (run top-19).
set buffer_master [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL]
foreach index [concat $::scan(core_chains) $::scan(cfg_chains)] {
    set bterm [$block findBTerm scan_in\[$index\]]
    set port_net [$bterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
    set chain_net [odb::dbNet_create $block scan_in_buffered_$index]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $chain_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $chain_net
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan_stitch: scan_in\[$index\] buffered by [$buffer getName]"
}
