# fle_top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Return the nearest track of a layer to a coordinate, in DBU
proc nearest_track {layer_name axis value} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# Shift a macro so that its first signal pin is centred on an M5 track in x
# and an M4 track in y. place_macro cannot snap turned macros.
proc align_pins {name} {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            break
        }
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set dx [expr {[nearest_track M5 x $x] - $x}]
    set dy [expr {[nearest_track M4 y $y] - $y}]
    lassign [$inst getLocation] x0 y0
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x0 + $dx}] [expr {$y0 + $dy}]
}

# Find the macros
set slices {}
set locators {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::design(slice_cell)} {
        lappend slices [$inst getName]
    } elseif {$master eq $::design(locator_cell)} {
        lappend locators [$inst getName]
    }
}
set slices [lsort -dictionary $slices]
set locators [lsort -dictionary $locators]
if {[llength $slices] != 4 || [llength $locators] != 8} {
    error "floorplan: expected 4 slices and 8 locators, found [llength $slices] and [llength $locators]"
}
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set locator_master [[$block findInst [lindex $locators 0]] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set locator_width [expr {[$locator_master getWidth] / double($dbu)}]
set locator_height [expr {[$locator_master getHeight] / double($dbu)}]
puts "floorplan: slice $slice_width x $slice_height um, locator $locator_width x $locator_height um"

# Derive the width
set x_grid $::floorplan(macro_x_grid)
set y_grid $::floorplan(macro_y_grid)
set row $::floorplan(row_height)
set margin $::floorplan(margin)
set slice_pitch [snap_down [expr {$slice_width + $::floorplan(channel_max)}] $x_grid]
set channel [expr {$slice_pitch - $slice_width}]
set core_width [snap_up [expr {3 * $slice_pitch + $slice_width}] 0.054]
set die_width [expr {$core_width + 2 * $margin}]

# Derive the height
set south_strip [expr {$::floorplan(south_rows) * $row}]
set slice_y [expr {$margin + $south_strip}]
set slice_top [expr {$slice_y + $slice_height}]
if {$::floorplan(locator_style) eq "rotated"} {
    set lower_y [snap_up [expr {$slice_top + $::floorplan(rotated_below)}] $y_grid]
    set upper_y [snap_up [expr {$lower_y + $locator_width + $::floorplan(rotated_between)}] $y_grid]
    set north_top [expr {$upper_y + $locator_width + $::floorplan(rotated_above)}]
} else {
    set lower_y [snap_up [expr {$slice_top + $::floorplan(upright_below)}] $y_grid]
    set north_top [expr {$lower_y + $locator_height + $::floorplan(upright_above)}]
}
set core_height [snap_up [expr {$north_top - $margin}] $row]
set die_height [expr {$core_height + 2 * $margin}]
set north_strip [expr {$margin + $core_height - $slice_top}]
puts [format "floorplan: die %.3f x %.3f um (%.0f um2), ratio %.2f" $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "floorplan: channel %.3f um, south strip %.2f um, north strip %.2f um" \
    $channel $south_strip $north_strip]

# Make the die, rows and tracks
initialize_floorplan -site $::floorplan(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Place the slices in a row along the south edge
set index 0
foreach name $slices {
    set x [expr {$margin + $index * $slice_pitch}]
    place_macro -macro_name $name -location [list $x $slice_y] -orientation R0 -exact
    align_pins $name
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}

# Move the two middle pairs apart, so that the engine between them has
# ::floorplan(engine_gap) and no locator column splits it
set middle_gap [expr {$slice_pitch - $slice_width / 2 - $locator_width}]
set engine_shift [snap_up [expr {max(0.0, ($::floorplan(engine_gap) - $middle_gap) / 2)}] $x_grid]
puts [format "floorplan: middle pairs moved %.3f um apart each, engine gap %.1f um" $engine_shift \
    [expr {$middle_gap + 2 * $engine_shift}]]

# Place the locators
# Locators 2s and 2s+1 serve slice s. Upright, their pin edges face each other
# across the slice's column. Turned, the lower row has its pins north (R270)
# and the upper row south (R90), so both face the engine between the rows.
set index 0
foreach name $locators {
    set slice [expr {$index / 2}]
    set copy [expr {$index % 2}]
    set slice_x [expr {$margin + $slice * $slice_pitch}]
    if {$::floorplan(locator_style) eq "rotated"} {
        set x [snap_up [expr {$slice_x + ($slice_width - $locator_height) / 2}] $x_grid]
        if {$copy == 0} {
            set y $lower_y
            set orient R270
        } else {
            set y $upper_y
            set orient R90
        }
    } else {
        set gap [expr {$slice_width / 4}]
        if {$copy == 0} {
            set x [snap_up [expr {$slice_x + $gap - $locator_width / 2}] $x_grid]
            set orient MY
        } else {
            set x [snap_up [expr {$slice_x + $slice_width - $gap - $locator_width / 2}] $x_grid]
            set orient R0
        }
        if {$slice == 1} {
            set x [expr {$x - $engine_shift}]
        } elseif {$slice == 2} {
            set x [expr {$x + $engine_shift}]
        }
        set y $lower_y
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    align_pins $name
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}

# Keep the channels between slices for routing and repair buffers
for {set index 1} {$index < 4} {incr index} {
    set x0 [expr {$margin + $index * $slice_pitch - $channel}]
    set x1 [expr {$margin + $index * $slice_pitch}]
    create_blockage -region [list $x0 $slice_y $x1 $slice_top] -soft
}

# Cut rows around macros and place taps
tapcell -tapcell_master $::floorplan(tap_cell) -endcap_master $::floorplan(tap_cell) \
    -distance $::floorplan(tap_distance) \
    -halo_width_x $::floorplan(macro_halo) -halo_width_y $::floorplan(macro_halo)

# Place the pins
source [file join [file dirname [info script]] pin_place.tcl]
