# fle_top settings

# Design
set ::design(top) fle_top
set ::design(slice_cell) fle_slice
set ::design(locator_cell) fakeram7_2048x39
set ::design(slice_instances) {u_slice0 u_slice1 u_slice2 u_slice3}
set ::design(sdc) constraints/fle_top.func.sdc

# The slice comes in as an abstract with its own timing views
set ::design(slice_views) build/fle_slice/views
if {[info exists ::env(SLICE_VIEWS)]} {
    set ::design(slice_views) $::env(SLICE_VIEWS)
}
set ::design(macro_lefs) [list \
    $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef \
    $::design(slice_views)/fle_slice.lef]
set ::design(macro_libs_slow) [list \
    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib \
    $::design(slice_views)/fle_slice_ss.lib]
set ::design(macro_libs_fast) [list \
    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib \
    $::design(slice_views)/fle_slice_ff.lib]

# Floorplan
set ::floorplan(site) asap7sc7p5t
set ::floorplan(row_height) 0.270
set ::floorplan(margin) 2.160
set ::floorplan(max_utilization) 0.70
set ::floorplan(channel_max) 12.0
set ::floorplan(south_rows) 24
set ::floorplan(macro_halo) 1.080

# Outline limits for the floorplan check. Four slices of 203.31 x 193.86 um
# in a row under the upright locators give 853.04 x 399.87 um, 2.13 to 1,
# against a die-area limit of 358,000 um2.
set ::floorplan(min_aspect_ratio) 2.13
set ::floorplan(slice_height) 193.86
set ::floorplan(max_die_area) 358000

# Keep the macro pins on the M3, M5 and site grids (0.432 um in x) and on the
# M4 and M6 tracks (0.192 um in y)
set ::floorplan(macro_x_grid) 0.432
set ::floorplan(macro_y_grid) 0.192

# Locator style
# The rotated style puts the locators of the north strip in two rows of four
# with the update engine between the rows, the upright style in one row of
# eight. Upright is used, because the router could reach no pin of the
# locators turned by 90 degrees (run top-01).
set ::floorplan(locator_style) upright
set ::floorplan(rotated_below) 8.100
set ::floorplan(rotated_between) 13.500
set ::floorplan(rotated_above) 2.700
set ::floorplan(upright_above) 4.320

# Width between the two middle locators, where the update engine lies. At
# the quarter points of their slices they left it 90 um, and the engine's
# 190 um of logic lay across both columns (run top-16).
set ::floorplan(engine_gap) 200.0

# A channel under the locators for the engine's buses to the slices. The
# locators block M1 to M4, and with only 4.32 um under them the engine's buses
# had 4,390 tracks where 5,251 nets had to cross (run top-11).
set ::floorplan(upright_below) 24.000

# Taps
set ::floorplan(tap_cell) TAPCELL_ASAP7_75t_L
set ::floorplan(tap_distance) 25

# Pins
set ::pins(horizontal_layer) M4
set ::pins(vertical_layer) M5
set ::pins(edge_keepout) 4.0

# Power
set ::power(grid) flow/pdn_top.tcl
set ::power(macro_halo) 1.080
set ::power(bump_pitch) 50.0
set ::power(pad_size) 16.0
set ::power(m7_width) 0.544
set ::power(m7_pitch) 10.8
set ::power(m7_slice_pitch) 5.4
set ::power(m6_m7_cut_pitch) 0.078
set ::power(m8_m9_cut_pitch) 0.114

# M8 and M9 carry power only, so their 1.8 um straps are dense, with VDD and
# VSS alternating about every 3 um. The kit allows M9 straps of at most 2 um
# (rule M9.W.5), which the 5.6 um pairs under each bump column broke (run
# top-21), and wide straps need 1 um to the next.
set ::power(m8_width) 1.800
set ::power(m8_pitch) 6.25
set ::power(m9_width) 1.800
set ::power(m9_pitch) 6.0

# Placement
# Place at 0.50 density. At 0.60 the engine packed itself against the channel
# under the locators, and the global route asked for up to 380% of the tracks
# there (run top-17).
set ::place(density) 0.50
set ::place(padding) 0
set ::place(threads) 4

# Buffer wires longer than 120 um. The engine's request bus and the locators'
# read data cross up to 500 um of the north strip, and left to timing repair
# they stayed unbuffered with slews of 300 to 600 ps (run top-13).
set ::place(max_wire_length) 120

# Pull the registers at the locators' and the slices' pins to those pins.
# Left free, the placer put the locators' read capture registers up to 408 um
# from their macros (run top-15) and the slices' answer registers up to 409 um
# from their slices (run top-17). A region between each pair's macros
# congested the channel under them instead (run top-16).
set ::place(pin_net_weight) {fakeram7_2048x39 8 fle_slice 8}

# Hold scan_en and test_mode off as the functional mode does. The top's scan
# enable reaches every register of the die, which 741 ps cannot time, and
# shift mode times it at 10 ns.
set ::place(free_test_ports) 0

# Buffer the nets of the held test ports all the same, and repair every net to
# 80% of its slew and load limits. The routed repair's own buffers left 112
# pins over the slew limit at sign-off (run top-27), and the top has room.
set ::place(buffer_held_ports) {scan_en test_mode scan_in[*]}
set ::place(design_margin) 20

# Scan
set ::scan(core_chains) {32 33 34}
set ::scan(cfg_chains) {35}
set ::scan(slice_chains) 8
set ::scan(chains) 4
set ::scan(chain_ports) {32 33 34 35}
set ::scan(cell_map) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set ::scan(stitch) flow/fle_top/scan_stitch.tcl
set ::scan(no_end) {*meta_q*}

# Routing layers
set ::route(signal_layers) M2-M7
set ::route(clock_layers) M4-M7
set ::route(power_only_layers) {M8 M9}
