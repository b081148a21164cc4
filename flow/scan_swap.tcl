# Scan flop swap

# Swap every rising-edge flop for its scan equivalent
# Both cells drive QN, so the stored polarity is kept. The scan input is left
# open for the stitch.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set master_name [$master getName]
    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master_name -> kind vt]} continue
    if {![dict exists $::scan(cell_map) $kind]} {
        if {[string match DFF* $kind] || [string match DH* $kind] || [string match DL* $kind]} {
            lappend unswapped "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster [dict get $::scan(cell_map) $kind]_ASAP7_75t_$vt]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]

    # Keep the flop in its placement region
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops swapped"
if {[llength $unswapped]} {
    error "scan_swap: [llength $unswapped] registers have no scan twin: [lrange $unswapped 0 9]"
}
