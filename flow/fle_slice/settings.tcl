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

# Macros stay on a grid that keeps their M4 pins on track (0.192 um in y) and
# their edges on the site, M3 and M5 grids (0.432 um in x).
set ::floorplan(macro_x_grid) 0.432
set ::floorplan(macro_y_grid) 0.192

# Bank pair: counter macro (MY) and pointer macro (R0) with their pin edges
# facing one channel. Pairs sit two to a row, two rows to a pipeline half.
set ::floorplan(channel) 8.0
set ::floorplan(pair_gap) 3.0

# The gap between the pipeline halves carries the table agent's write data and
# the results between the north strip and the banks. At 3 um its north end
# needed 126% of the tracks at global route (runs/slice-05.rst).
set ::floorplan(center_gap) 9.0
set ::floorplan(edge_gap) 1.5

# Share of the height left beside the macro rows: hash logic south, min-select
# between the rows, results and table agent north
set ::floorplan(south_share) 0.50
set ::floorplan(middle_share) 0.12

# Taps
set ::floorplan(tap_cell) TAPCELL_ASAP7_75t_L
set ::floorplan(tap_distance) 25

# Pins
set ::pins(horizontal_layer) M4
set ::pins(vertical_layer) M5
set ::pins(edge_keepout) 2.0

# Power
set ::power(grid) flow/pdn_slice.tcl

# The M5 straps feed the M1 and M2 rails. At 2.7 um they took so many M3 to M5
# tracks that the detailed route stalled at about 5,000 violations
# (runs/slice-09.rst), so they stay at 5.4 um and the slice's drop is listed.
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
