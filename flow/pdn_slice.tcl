# fle_slice power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Add the M1 and M2 rails and the M6 straps and pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Split the core width into the logic columns and the macros' spans
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set halo $::floorplan(macro_halo)
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::floorplan(macro_cell)} {
        set box [$inst getBBox]
        lappend spans [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box xMax] / double($dbu) + $halo}]]
    }
}
set intervals {}
set x $core_x0
foreach span [lsort -real -index 0 $spans] {
    lassign $span x0 x1
    if {$x0 > $x + 1.0} {
        lappend intervals [list column $x $x0]
    }
    if {$x1 > $x} {
        lappend intervals [list macro [expr {max($x, $x0)}] $x1]
    }
    set x [expr {max($x, $x1)}]
}
if {$core_x1 > $x + 1.0} {
    lappend intervals [list column $x $core_x1]
}

# Put an M5 strap pair at both row ends of every column, and more pairs
# between them at most ::power(m5_pitch) apart. The worst drop of the fixed
# 5.4 um pattern lay in the bank-pair channels, whose rows reached one strap
# per net 3 to 4 um away (run slice-12). Over a macro's span the pairs feed
# the rows of the south strip, and the macro's own grid takes their place
# over the macro. Each pair's VSS strap is centred on the offset, with its
# VDD strap to the east.
set strap_width 0.12
set strap_spacing 0.072
set inset 0.2
set pair_count 0
foreach interval $intervals {
    lassign $interval kind x0 x1
    set first [expr {$x0 + $inset + $strap_width / 2}]
    set last [expr {$x1 - $inset - $strap_width * 1.5 - $strap_spacing}]
    set steps [expr {max(1, int(ceil(($last - $first) / $::power(m5_pitch))))}]
    set step [expr {($last - $first) / $steps}]
    for {set index 0} {$index <= $steps} {incr index} {
        set offset [expr {$first + $index * $step - $core_x0}]
        add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
            -pitch [expr {$core_x1 - $core_x0}] -offset $offset -number_of_straps 1
        incr pair_count
    }
    puts [format "pdn: %s %.2f to %.2f um, %d strap pairs" $kind $x0 $x1 [expr {$steps + 1}]]
}
puts "pdn: $pair_count M5 strap pairs"
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join each SRAM's M4 supply pins to the M6 straps through M5 straps over it
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::floorplan(macro_cell) \
    -halo [lrepeat 4 $::floorplan(macro_halo)]
add_pdn_stripe -grid sram -layer M5 -width $strap_width -spacing $strap_spacing -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
