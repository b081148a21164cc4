# fle_top power grid

source [file join [file dirname [info script]] fle_top bump_grid.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Add the rails and lower straps
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.500
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 1.504

# Add the upper straps
add_pdn_stripe -grid top -layer M7 -width $::power(m7_width) -pitch $::power(m7_pitch) -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $::power(m8_width) -pitch $::power(m8_pitch) -offset 3.0

# Cover the die with M9 straps, VDD and VSS in turn, so that every pad of the
# checkerboard lies over straps of its own net. The first VDD strap lies just
# west of the first bump column.
lassign [bump_grid $die_width $die_height] bump_xs bump_ys
set m9_width $::power(m9_width)
set m9_pitch $::power(m9_pitch)
set m9_offset [expr {fmod([lindex $bump_xs 0] - $m9_pitch / 4 - $core_x, $m9_pitch)}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch \
    -offset $m9_offset -starts_with POWER -allow_out_of_core

# Join the layers
# Space the M6-M7 and M8-M9 cuts wider than the default, whose via arrays
# break the kit's cut spacing on those layers.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $::power(m6_m7_cut_pitch)
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $::power(m8_m9_cut_pitch)

# Reach the slices' M6 supply pins from M7 straps twice as dense as the
# top's own, since each slice draws about 180 mW through its pins. The halo
# keeps the lower straps off the pin edges.
set halo $::power(macro_halo)
define_pdn_grid -macro -name slice_grid -cells $::design(slice_cell) -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_stripe -grid slice_grid -layer M7 -width $::power(m7_width) -pitch $::power(m7_slice_pitch) -offset 2.0
add_pdn_connect -grid slice_grid -layers {M6 M7} -cut_pitch $::power(m6_m7_cut_pitch)
add_pdn_connect -grid slice_grid -layers {M7 M8}

# Reach the locators' M4 supply pins from the straps that cross them
define_pdn_grid -macro -name locator_grid -cells $::design(locator_cell) -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo] -grid_over_boundary
if {$::floorplan(locator_style) eq "upright"} {
    add_pdn_connect -grid locator_grid -layers {M4 M5}
} else {
    add_pdn_connect -grid locator_grid -layers {M4 M6}
}

pdngen
