# fle_slice settings

# Design
set ::design(top) fle_slice
set ::design(macro_lefs) [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef]
set ::design(macro_libs_slow) [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib]
set ::design(macro_libs_fast) $::design(macro_libs_slow)
set ::design(macro_libs_typical) $::design(macro_libs_slow)
set ::design(sdc) constraints/fle_slice.func.sdc

# Floorplan
set ::floorplan(site) asap7sc7p5t
set ::floorplan(row_height) 0.270
set ::floorplan(site_width) 0.054
set ::floorplan(margin) 2.160
set ::floorplan(utilization) 0.62
set ::floorplan(macro_cell) fakeram_256x128
set ::floorplan(macro_halo) 1.080

# Keep the macros on a grid that puts their M4 pins on track (0.192 um in y)
# and their edges on the site, M3 and M5 grids (0.432 um in x)
set ::floorplan(macro_x_grid) 0.432
set ::floorplan(macro_y_grid) 0.192

# Bank pairs and logic columns
# Each bank pair is a counter macro (MY) and a pointer macro (R0) with their
# pin edges facing one channel. The logic lies in an edge column at each side,
# a column between the two pairs of each pipeline half and a centre column
# between the halves. These columns share the free core width by the
# fractions below (edge, pair, centre).
set ::floorplan(channel) 8.0
set ::floorplan(column_shares) {0.06 0.29 0.30}

# Keep a strip under the macro rows for the key registers and hash trees,
# whose wires need horizontal layers. With the macro rows on the south edge,
# the hash lay across the columns and crossed the macros on M6 alone, and the
# global route overflowed by 22,147 tracks (run slice-13). The strip holds the
# 2,731 um2 of cells that run slice-10 placed south of its macro rows at 80%.
set ::floorplan(south_strip) 17.0

# Taps
set ::floorplan(tap_cell) TAPCELL_ASAP7_75t_L
set ::floorplan(tap_distance) 25

# Pins
set ::pins(horizontal_layer) M4
set ::pins(vertical_layer) M5
set ::pins(edge_keepout) 2.0

# Power
set ::power(grid) flow/pdn_slice.tcl

# Space the M5 strap pairs in each logic column at most this far apart. The
# fixed 2.7 um pattern took so many M3 to M5 tracks that the detailed route
# stalled at about 5,000 violations (run slice-09).
set ::power(m5_pitch) 5.4

# Placement
set ::place(density) 0.70
set ::place(padding) 0
set ::place(threads) 8

# Scan
set ::scan(chains) 8
set ::scan(cell_map) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Routing layers
set ::route(signal_layers) M2-M6
set ::route(clock_layers) M4-M6
