# Floorplan and scan check

set passed 0
set failed 0

proc pass {item detail} {
    incr ::passed
    puts "PASS $item: $detail"
}

proc fail {item detail} {
    incr ::failed
    puts "FAIL $item: $detail"
}

proc check {item condition detail} {
    if {$condition} {
        pass $item $detail
    } else {
        fail $item $detail
    }
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed > 0 || $::passed == 0 ? 1 : 0}]
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Read the settings
set settings_file [env_or FLOORPLAN_SETTINGS flow/fle_top/settings.tcl]
set limits_file [env_or FLOORPLAN_LIMITS signoff/fle_top.limits.toml]
if {![file exists $settings_file]} {
    fail settings "$settings_file is missing"
    finish
}
if {[catch {source $settings_file} message]} {
    fail settings "$settings_file does not read: $message"
    finish
}
puts "check_floorplan: settings $settings_file"

# Hold the routing settings to the limits
set limits_top {}
if {![file exists $limits_file]} {
    fail routing/limits "$limits_file is missing"
} else {
    set text [read [open $limits_file]]
    if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $text -> limits_top]} {
        fail routing/limits "no top_layer under \[routing\] in $limits_file"
    }
}
if {[catch {
    set signal_range [split $::route(signal_layers) -]
    set signal_top [lindex $signal_range 1]
    set clock_top [lindex [split $::route(clock_layers) -] 1]
} message]} {
    fail routing/settings "routing settings unreadable: $message"
    set signal_top {}
    set clock_top {}
}
if {$limits_top ne ""} {
    check routing/signal_top [expr {$signal_top eq $limits_top}] "signal layers $::route(signal_layers), limit $limits_top"
    check routing/clock_top [expr {$clock_top eq $limits_top || [string compare $clock_top $limits_top] < 0}] \
        "clock layers $::route(clock_layers), limit $limits_top"
}
check routing/power_only [expr {[lsort $::route(power_only_layers)] eq {M8 M9}}] \
    "power-only layers $::route(power_only_layers)"

# Hold the floorplan and scan settings to the targets
check settings/channel_max [expr {$::floorplan(channel_max) <= 12.0}] "channel_max $::floorplan(channel_max) um, at most 12"
check settings/core_chains [expr {$::scan(core_chains) eq {32 33 34}}] "core_clk chains $::scan(core_chains)"
check settings/cfg_chains [expr {$::scan(cfg_chains) eq {35}}] "cfg_clk chains $::scan(cfg_chains)"
check settings/slice_chains [expr {$::scan(slice_chains) == 8}] "$::scan(slice_chains) chains a slice"

# Read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set lefs [concat $lefs $::design(macro_lefs) [env_or FLOORPLAN_LEFS {}]]
set layout_def [env_or FLOORPLAN_DEF {}]
foreach lef $lefs {
    if {![file exists $lef]} {
        fail layout "LEF $lef is missing"
        finish
    }
    read_lef $lef
}
if {$layout_def eq "" || ![file exists $layout_def]} {
    fail layout "no placed DEF: set FLOORPLAN_DEF (given '$layout_def')"
    finish
}
read_def $layout_def
puts "check_floorplan: layout $layout_def"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Measure the outline
puts "check_floorplan: outline"
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
pass outline/die [format "%.3f x %.3f um, %.0f um2, ratio %.2f" $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
check outline/ratio [expr {$die_width / $die_height >= $::floorplan(min_aspect_ratio)}] \
    [format "width to height %.3f, at least %.2f" [expr {$die_width / $die_height}] $::floorplan(min_aspect_ratio)]
check outline/area [expr {$die_width * $die_height <= $::floorplan(max_die_area)}] \
    [format "%.0f um2, at most %.0f" [expr {$die_width * $die_height}] $::floorplan(max_die_area)]
check outline/core [expr {[$core xMin] >= [$die xMin] && [$core yMin] >= [$die yMin] && \
    [$core xMax] <= [$die xMax] && [$core yMax] <= [$die yMax]}] "core inside the die"

# Sort the instances
set slices {}
set locators {}
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {$name eq $::design(slice_cell)} {
        lappend slices $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {$name eq $::design(locator_cell)} {
        lappend locators $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isBlock]} {
        fail macros/unknown "[$inst getName] of $name is neither slice nor locator"
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        # Leave fill, decap and tap cells out of the utilization
        continue
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set slices [lmap name [lsort -dictionary [lmap inst $slices {$inst getName}]] {$block findInst $name}]
set locators [lmap name [lsort -dictionary [lmap inst $locators {$inst getName}]] {$block findInst $name}]

# Check utilization
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
check utilization/free [expr {$utilization <= $::floorplan(max_utilization)}] \
    [format "cells %.0f um2 over %.0f um2 beside the macros: %.1f%%, at most %.0f%%" \
    $cell_area $free_area [expr {100 * $utilization}] [expr {100 * $::floorplan(max_utilization)}]]
check utilization/placed [expr {[llength $cells] > 0}] "[llength $cells] standard cells"
set unplaced 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
check utilization/all_placed [expr {$unplaced == 0}] "$unplaced standard cells unplaced"

# Check the slices
puts "check_floorplan: macros"
check macros/slice_count [expr {[llength $slices] == 4}] "[llength $slices] slices"
set row $::floorplan(row_height)
set slice_y {}
set previous {}
set index 0
foreach inst $slices {
    set name [$inst getName]
    set box [$inst getBBox]
    check macros/$name/orient [expr {[$inst getOrient] eq "R0"}] "[$inst getOrient], expected R0"
    set height [um [$box getDY]]
    check macros/$name/height [expr {abs($height - $::floorplan(slice_height)) < 0.01}] \
        [format "%.3f um, expected %.3f" $height $::floorplan(slice_height)]
    check macros/$name/fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    check macros/$name/name [expr {$name eq [lindex $::design(slice_instances) $index]}] "slice $index"
    set south [expr {[um [$box yMin]] - [um [$core yMin]]}]
    check macros/$name/south_strip [expr {$south >= $::floorplan(south_rows) * $row - 0.05 && $south <= 12.0}] \
        [format "%.2f um above the core edge" $south]
    lappend slice_y [$box yMin]
    if {$previous ne ""} {
        set channel [um [expr {[$box xMin] - [$previous xMax]}]]
        check channels/$name [expr {$channel > 0 && $channel <= $::floorplan(channel_max)}] \
            [format "%.3f um from the slice to the west" $channel]
    }
    set previous $box
    incr index
}
check macros/slice_row [expr {[llength [lsort -unique $slice_y]] == 1}] "slices share one row"

# Check the locators
check macros/locator_count [expr {[llength $locators] == 8}] "[llength $locators] locators"
if {$::floorplan(locator_style) eq "upright"} {
    set allowed {R0 MY}
} else {
    set allowed {R90 R270 MXR90 MYR90}
}
set slice_top 0
foreach inst $slices {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
}
# The pairs of the two middle slices move outward by the same amount, to
# leave the engine gap between them
set shift 0
if {[info exists ::floorplan(engine_gap)] && [llength $slices] == 4 && [llength $locators] == 8} {
    set slice_width [expr {[[[lindex $slices 0] getBBox] xMax] - [[[lindex $slices 0] getBBox] xMin]}]
    set pitch [expr {[[[lindex $slices 1] getBBox] xMin] - [[[lindex $slices 0] getBBox] xMin]}]
    set locator_width [expr {[[[lindex $locators 0] getBBox] xMax] - [[[lindex $locators 0] getBBox] xMin]}]
    set middle [um [expr {$pitch - $slice_width / 2 - $locator_width}]]
    set shift [expr {round(max(0.0, ($::floorplan(engine_gap) - $middle) / 2 + $::floorplan(macro_x_grid)) * $dbu)}]
    set gap [um [expr {[[[lindex $locators 4] getBBox] xMin] - [[[lindex $locators 3] getBBox] xMax]}]]
    check macros/engine_gap [expr {$gap >= $::floorplan(engine_gap) - 1.0}] \
        [format "%.1f um between the middle locators, at least %.1f" $gap $::floorplan(engine_gap)]
}
set index 0
foreach inst $locators {
    set name [$inst getName]
    set box [$inst getBBox]
    check macros/$name/orient [expr {[$inst getOrient] in $allowed}] \
        "[$inst getOrient], $::floorplan(locator_style) allows $allowed"
    check macros/$name/fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    check macros/$name/north_strip [expr {[$box yMin] > $slice_top}] "above the slices"
    set slice [lindex $slices [expr {$index / 2}]]
    if {$slice ne ""} {
        set span [$slice getBBox]
        set west [$span xMin]
        set east [$span xMax]
        if {$index / 2 == 1} {
            set west [expr {$west - $shift}]
        } elseif {$index / 2 == 2} {
            set east [expr {$east + $shift}]
        }
        check macros/$name/column [expr {[$box xMin] >= $west && [$box xMax] <= $east}] \
            "above [$slice getName], or beside it toward the edge by the engine's gap"
    }
    incr index
}
foreach inst [concat $slices $locators] {
    set box [$inst getBBox]
    check macros/[$inst getName]/inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
        [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "inside the core"
}

# Find standard cells within a macro halo
puts "check_floorplan: keep-outs"
set halo [expr {round($::floorplan(macro_halo) * $dbu) - 1}]
set intruders 0
set example {}
foreach macro [concat $slices $locators] {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            incr intruders
            if {$example eq ""} {
                set example "[$inst getName] by [$macro getName]"
            }
        }
    }
}
check keepout/halo [expr {$intruders == 0}] "$intruders cells within $::floorplan(macro_halo) um of a macro $example"

# Find a blockage over each channel
for {set index 1} {$index < [llength $slices]} {incr index} {
    set west [[lindex $slices [expr {$index - 1}]] getBBox]
    set east [[lindex $slices $index] getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin] && [$box yMax] > [$west yMin]} {
            set covered 1
        }
    }
    check keepout/channel$index [expr {$covered}] "placement blockage over the channel east of [[lindex $slices [expr {$index - 1}]] getName]"
}

puts "check_floorplan: pins"

# Return the edge of a port
proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

# Return the layers of a port's shapes
proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

# Return the lane of a key or result port bit, or -1
proc lane_of {name} {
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

# Check the edge and layer of every port
set misplaced [dict create]
set counted [dict create]
set pin_layer_set [list $::pins(horizontal_layer) $::pins(vertical_layer)]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        dict lappend misplaced unplaced $name
        continue
    }
    set edge [pin_edge $bterm]
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set lane [lane_of $name]
    if {$name eq "core_clk"} {
        set group core_clk
        set wanted south
        check pins/core_clk [expr {$edge eq "south" && abs($x - $die_width / 2) <= 6.0}] \
            [format "%s edge at x %.2f, die centre %.2f" $edge $x [expr {$die_width / 2}]]
    } elseif {[string match key_* $name]} {
        set group key
        set wanted south
    } elseif {[string match res_* $name]} {
        set group result
        set wanted north
    } elseif {[string match cfg_* $name] || [string match *_rst_n $name]} {
        set group configuration
        set wanted west
    } elseif {[string match scan_* $name] || $name eq "test_mode"} {
        set group test
        set wanted west
    } else {
        set group other
        set wanted any
    }
    dict incr counted $group
    if {$wanted ne "any" && $edge ne $wanted} {
        dict lappend misplaced $group "$name ($edge)"
    }
    foreach layer [pin_layers $bterm] {
        if {$layer ni $pin_layer_set} {
            dict lappend misplaced layer "$name ($layer)"
        }
    }

    # Keep lane pins within their half of the slice
    if {$lane >= 0 && [llength $slices] == 4} {
        set slice [[lindex $slices [expr {$lane / 2}]] getBBox]
        set half [expr {([$slice xMax] - [$slice xMin]) / 2}]
        set x0 [um [expr {[$slice xMin] + ($lane % 2) * $half}]]
        set x1 [expr {$x0 + [um $half]}]
        if {$x < $x0 - 1.0 || $x > $x1 + 1.0} {
            dict lappend misplaced lane [format "%s (x %.2f outside %.2f to %.2f)" $name $x $x0 $x1]
        }
    }
}
foreach group {key result configuration test lane layer unplaced other} {
    set count [expr {[dict exists $counted $group] ? [dict get $counted $group] : 0}]
    set wrong [expr {[dict exists $misplaced $group] ? [dict get $misplaced $group] : {}}]
    set detail "$count ports, [llength $wrong] misplaced"
    if {$group in {lane layer unplaced}} {
        set detail "[llength $wrong] ports"
    }
    if {[llength $wrong]} {
        append detail ", first [lrange $wrong 0 2]"
    }
    check pins/$group [expr {[llength $wrong] == 0}] $detail
}
check pins/other_none [expr {![dict exists $counted other]}] "ports outside the known groups"

# Tell repeaters and scan flops apart
proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc is_scan_flop {master} {
    return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

# Return the loads of a net that lie past any repeaters: {kind object} pairs
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend found [list block $iterm]
                }
            } elseif {[is_scan_flop $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Return the port that clocks a pin, through repeaters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach term [$inst getITerms] {
            set pin [[$term getMTerm] getName]
            if {[$term isInputSignal] && $pin in {A CLK}} {
                set next [$term getNet]
            }
        }
        set net $next
    }
    return {}
}

# Follow a chain from its input port, returning {end flops}
proc trace_chain {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list "no net on $port" {}]
    }
    set net [$bterm getNet]
    set flops {}
    set seen [dict create]
    while 1 {
        set loads [scan_loads $net]
        set next {}
        foreach load $loads {
            lassign $load kind object
            if {$kind eq "flop" || $kind eq "port" || $kind eq "block"} {
                lappend next $load
            }
        }
        if {[llength $next] != 1} {
            set names [lmap load $next {
                lassign $load kind object
                expr {$kind eq "block" ? "[[$object getInst] getName]/[[$object getMTerm] getName]" : [$object getName]}
            }]
            return [list "[llength $next] scan loads after [llength $flops] flops: [lrange $names 0 3]" $flops]
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            return [list [$object getName] $flops]
        }
        if {$kind eq "block"} {
            return [list "[[$object getInst] getName]/[[$object getMTerm] getName]" $flops]
        }
        if {[dict exists $seen [$object getName]]} {
            return [list "loop at [$object getName]" $flops]
        }
        dict set seen [$object getName] 1
        lappend flops $object
        set out "NULL"
        foreach term [$object getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set out [$term getNet]
            }
        }
        if {$out eq "NULL"} {
            return [list "no output net at [$object getName]" $flops]
        }
        set net $out
    }
}

# Return where a block's scan output goes
proc trace_block_output {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return "no net"
    }
    set ends {}
    foreach load [scan_loads [$iterm getNet]] {
        lassign $load kind object
        if {$kind eq "port"} {
            lappend ends [$object getName]
        } elseif {$kind eq "flop"} {
            lappend ends "flop [$object getName]"
        }
    }
    return $ends
}

# Trace the slice chains, which pass straight through
puts "check_floorplan: scan chains"
set slice_chains $::scan(slice_chains)
for {set chain 0} {$chain < 4 * $slice_chains} {incr chain} {
    set slice [lindex $slices [expr {$chain / $slice_chains}]]
    set local [expr {$chain % $slice_chains}]
    if {$slice eq ""} {
        fail scan/chain$chain "no slice"
        continue
    }
    lassign [trace_chain "scan_in\[$chain\]"] end flops
    set expected "[$slice getName]/scan_in\[$local\]"
    check scan/chain$chain/in [expr {$end eq $expected && [llength $flops] == 0}] \
        "scan_in\[$chain\] reaches $end through [llength $flops] flops, expected $expected"
    set ends [trace_block_output $slice "scan_out\[$local\]"]
    check scan/chain$chain/out [expr {$ends eq [list "scan_out\[$chain\]"]}] \
        "[$slice getName]/scan_out\[$local\] reaches $ends"
}

# Trace the top's own chains, one clock each
set on_chain [dict create]
foreach {clock chains} [list core_clk $::scan(core_chains) cfg_clk $::scan(cfg_chains)] {
    foreach chain $chains {
        lassign [trace_chain "scan_in\[$chain\]"] end flops
        set roots [dict create]
        foreach flop $flops {
            dict set on_chain [$flop getName] $chain
            dict incr roots [clock_root [$flop findITerm CLK]]
        }
        check scan/chain$chain/end [expr {$end eq "scan_out\[$chain\]"}] "ends at $end"
        check scan/chain$chain/length [expr {[llength $flops] > 0}] "[llength $flops] flops"
        check scan/chain$chain/clock [expr {[dict keys $roots] eq [list $clock]}] \
            "clocked by [dict keys $roots], expected $clock"
    }
}

# Find flops without scan or off every chain
set plain 0
set missing 0
set example {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL" || [regexp {^(DHL|DLL)} [$master getName]]} {
        continue
    }
    if {![is_scan_flop $master]} {
        incr plain
        if {$example eq ""} {
            set example [$inst getName]
        }
    } elseif {![dict exists $on_chain [$inst getName]]} {
        incr missing
    }
}
check scan/plain_flops [expr {$plain == 0}] "$plain flops without scan $example"
check scan/unchained [expr {$missing == 0}] "$missing scan flops on no chain, [dict size $on_chain] on chains"

# Check the supply straps on M7 to M9
puts "check_floorplan: power and routing layers"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail power/$net_name "no net"
        continue
    }
    set layers [dict create]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict incr layers [[$wire getTechLayer] getName]
            }
        }
    }
    foreach layer {M7 M8 M9} {
        check power/$net_name/$layer [dict exists $layers $layer] "straps on $layer"
    }
    set loose 0
    foreach macro [concat $slices $locators] {
        set iterm [$macro findITerm $net_name]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
            incr loose
        }
    }
    check power/$net_name/macros [expr {$loose == 0}] "$loose macro supply pins off the net"
}

# Count signal wiring on the power-only layers in the DEF
set signal_high 0
set text [read [open $layout_def]]
set first [string first "\nNETS " $text]
set last [string first "\nEND NETS" $text $first]
if {$first >= 0 && $last > $first} {
    set nets [string range $text $first $last]
    foreach layer $::route(power_only_layers) {
        incr signal_high [regexp -all "(?:ROUTED|NEW) $layer " $nets]
    }
} else {
    fail routing/nets "no NETS section in $layout_def"
}
check routing/power_only_used [expr {$signal_high == 0}] "$signal_high signal shapes on $::route(power_only_layers)"

finish
