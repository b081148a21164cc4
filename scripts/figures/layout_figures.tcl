# Layout figures of one level

set level $::env(FIGURES_LEVEL)
set def_file $::env(FIGURES_DEF)
set spef_file $::env(FIGURES_SPEF)
set settings_file [expr {[info exists ::env(FIGURES_SETTINGS)] && $::env(FIGURES_SETTINGS) ne "" ? \
    $::env(FIGURES_SETTINGS) : "flow/$level/settings.tcl"}]

foreach file [list $def_file $settings_file] {
    if {![file exists $file]} {
        puts "figures: FAIL, $file is missing"
        exit 1
    }
}
source $settings_file
foreach file [concat $::design(macro_lefs) $::design(macro_libs_slow)] {
    if {![file exists $file]} {
        puts "figures: FAIL, $file is missing"
        exit 1
    }
}

set figures [open $::env(FIGURES_OUT) w]
puts $figures "level $level"
puts $figures "layout $def_file"

# Read the technology, the cells at the slow corner and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::design(macro_lefs) {
    read_lef $lef
}
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach lib $::design(macro_libs_slow) {
    read_liberty $lib
}
read_def $def_file

# Sort the instances into macros, physical-only cells and standard cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
set cells {}
set cell_area 0.0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    lappend cells $inst
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* [$master getName]]} {
        incr physical
    } else {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
if {[llength $cells] == 0} {
    puts "figures: FAIL, $def_file holds no standard cell"
    exit 1
}

# Derive the utilization over the core less the macros and their halos
set halo $::floorplan(macro_halo)
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set blocked 0.0
foreach macro $macros {
    set box [$macro getBBox]
    set blocked [expr {$blocked + ([$box getDX] / double($dbu) + 2 * $halo) * ([$box getDY] / double($dbu) + 2 * $halo)}]
}
set utilization [expr {$cell_area / ($core_area - $blocked)}]
puts $figures "macros [llength $macros]"
puts $figures "cells [llength $cells] $physical"
puts $figures "cell_area_um2 [format %.1f $cell_area]"
puts $figures "core_area_um2 [format %.1f $core_area]"
puts $figures "blocked_area_um2 [format %.1f $blocked]"
puts $figures "utilization [format %.4f $utilization]"
puts "figures: $level utilization [format %.1f [expr {100 * $utilization}]]%"

# Find standard cells inside a macro halo. A cell that only touches the halo's
# edge is allowed, as in the floorplan check.
set reach [expr {round($halo * $dbu) - 1}]
set boxes {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] [$macro getName]]
}
set intruders 0
set example -
foreach inst $cells {
    set cell [$inst getBBox]
    set x0 [$cell xMin]
    set y0 [$cell yMin]
    set x1 [$cell xMax]
    set y1 [$cell yMax]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1 name
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
            incr intruders
            if {$example eq "-"} {
                set example "[$inst getName]@$name"
            }
            break
        }
    }
}
puts $figures "halo_um $halo"
puts $figures "halo_intruders $intruders $example"
puts "figures: $level $intruders cells inside a [format %.2f $halo] um macro halo"

# Time the clocks as propagated, on extracted or estimated parasitics.
# Derates are taken off, so that the figures give the tree itself.
read_sdc $::design(sdc)
unset_timing_derate
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
    if {![file exists $spef_file]} {
        puts "figures: FAIL, $spef_file is missing"
        exit 1
    }
    read_spef $spef_file
    puts $figures "parasitics extracted"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts $figures "parasitics estimated"
}

# Record skew and insertion delay of each clock at its register clock pins
foreach clock [all_clocks] {
    set name [get_name $clock]
    set clock_pins [all_registers -clock $name -edge_triggered -clock_pins]
    if {[llength $clock_pins] == 0} {
        puts $figures "clock $name none"
        continue
    }
    set arrivals {}
    foreach pin $clock_pins {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    # The path skew of report_clock_skew may come from a clock gate's enable, so
    # the latency skew over every sink of the tree is kept beside it.
    with_output_to_variable skew_text {report_clock_skew -setup -clock $name -digits 1}
    with_output_to_variable latency_text {report_clock_latency -clock $name -digits 1}
    if {![regexp -line {^\s*(-?[0-9.]+) setup skew} $skew_text -> skew] || \
        ![regexp -line {^\s*(-?[0-9.]+) skew$} $latency_text -> latency_skew]} {
        puts "figures: FAIL, cannot read the skew of $name:\n$skew_text\n$latency_text"
        exit 1
    }
    puts $figures [format "clock %s %d %.1f %.1f %.1f %.1f %.1f" $name [llength $clock_pins] $latency_skew \
        $skew [lindex $arrivals 0] $mean [lindex $arrivals end]]
    puts [format "figures: %s %s latency skew %.1f ps, path skew %.1f ps, insertion %.1f to %.1f ps" $level $name \
        $latency_skew $skew [lindex $arrivals 0] [lindex $arrivals end]]
}
close $figures
puts "figures: wrote $::env(FIGURES_OUT)"
