# Scan chain stitch

source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set index 0
foreach chain [order_chains $flops $::scan(chains)] {
    stitch_chain $chain $index
    incr index
}
