# fle_slice floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Sort the table macros by pipeline, bank and kind from their names
set macros [dict create]
set cell_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::floorplan(macro_cell)} {
        set name [$inst getName]
        if {![regexp {g_lane\\?\[(\d)\\?\]\.u_lane\.g_bank\\?\[(\d)\\?\]\.u_(counter|pointer)_ram} $name -> pipe bank kind]} {
            error "floorplan: no pipeline, bank and kind in macro name $name"
        }
        dict set macros $pipe $bank $kind $name
        incr macro_count
    } elseif {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set macro_master [[ord::get_db] findMaster $::floorplan(macro_cell)]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set halo $::floorplan(macro_halo)

# Derive the height from the south strip and the two macro rows above it
set x_grid $::floorplan(macro_x_grid)
set y_grid $::floorplan(macro_y_grid)
set margin $::floorplan(margin)
set row_y(0) [snap_up [expr {$margin + $::floorplan(south_strip) + $halo}] $y_grid]
set row_y(1) [snap_up [expr {$row_y(0) + $macro_height + 2 * $halo}] $y_grid]
set core_height [snap_up [expr {$row_y(1) + $macro_height + $halo - $margin}] $::floorplan(row_height)]

# Derive the width from the utilization of the core less the macros and their halos
set blocked [expr {$macro_count * ($macro_width + 2 * $halo) * ($macro_height + 2 * $halo)}]
set needed [expr {$cell_area / $::floorplan(utilization) + $blocked}]
set core_width [snap_up [expr {$needed / $core_height}] $::floorplan(site_width)]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cell area %.1f um2, macros with halos %.1f um2" $cell_area $blocked]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um (%.0f um2)" \
    $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]]

# Share the width beside the macros and channels among the logic columns
set pair_width [expr {2 * $macro_width + $::floorplan(channel)}]
set free_width [expr {$core_width - 4 * $pair_width}]
lassign $::floorplan(column_shares) edge_share pair_share centre_share
if {abs(2 * $edge_share + 2 * $pair_share + $centre_share - 1.0) > 1e-6} {
    error "floorplan: column shares $::floorplan(column_shares) do not add up to 1"
}
set edge_column [expr {$free_width * $edge_share}]
set pair_column [expr {$free_width * $pair_share}]
set centre_column [expr {$free_width * $centre_share}]
puts [format "floorplan: columns %.2f um at the edges, %.2f um between pairs, %.2f um in the centre" \
    $edge_column $pair_column $centre_column]

initialize_floorplan -site $::floorplan(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the bank pairs
# Banks 0 and 1 go in the south row and banks 2 and 3 in the north row, with
# pipeline 0 in the west half and pipeline 1 in the east. The counter macro is
# mirrored (MY) so that its pins face the pointer macro's.
set column_x(0) [expr {$margin + $edge_column}]
set column_x(1) [expr {$column_x(0) + $pair_width + $pair_column}]
set column_x(2) [expr {$column_x(1) + $pair_width + $centre_column}]
set column_x(3) [expr {$column_x(2) + $pair_width + $pair_column}]
dict for {pipe banks} $macros {
    dict for {bank kinds} $banks {
        set row [expr {$bank / 2}]
        set x0 $column_x([expr {2 * $pipe + $bank % 2}])
        set counter_x [snap_up $x0 $x_grid]
        set pointer_x [snap_down [expr {$x0 + $macro_width + $::floorplan(channel)}] $x_grid]
        place_macro -macro_name [dict get $kinds counter] -location [list $counter_x $row_y($row)] -orientation MY -exact
        place_macro -macro_name [dict get $kinds pointer] -location [list $pointer_x $row_y($row)] -orientation R0 -exact
        foreach kind {counter pointer} {
            [$block findInst [dict get $kinds $kind]] setPlacementStatus FIRM
        }
        puts [format "floorplan: pipeline %d bank %d at (%.3f, %.3f), channel %.3f um" $pipe $bank \
            $counter_x $row_y($row) [expr {$pointer_x - $counter_x - $macro_width}]]
    }
}

# Cut rows around the macros and place taps
tapcell -tapcell_master $::floorplan(tap_cell) -endcap_master $::floorplan(tap_cell) \
    -distance $::floorplan(tap_distance) \
    -halo_width_x $halo -halo_width_y $halo

source [file join [file dirname [info script]] pin_place.tcl]
