# fle_top clock tree and routing settings

# Clock tree
set ::cts(wire_layer) M5
set ::cts(root_buffer) BUFx12_ASAP7_75t_L
set ::cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Bound the skew at 30 ps. Inside the engine the placed tree's skew took 90
# to 118 ps off the worst paths (run top-15).
set ::cts(max_skew) 30

# Hang the locators on the leaf nets of the registers that capture their read
# data. The tree builder clocked them 113 ps after those registers (run top-15).
set ::cts(leaf_macros) {fakeram7_2048x39}
set ::cts(macro_clock_pin) clk

# Add buffers at each slice's clock pin until the slice's mean register
# arrival meets the top's within the tolerance (ps). They are placed in the
# south strip under the slice.
set ::cts(block_clock) core_clk
set ::cts(block_clock_pin) core_clk
set ::cts(block_clock_buffer) BUFx2_ASAP7_75t_L
set ::cts(block_clock_tolerance) 8
set ::cts(block_clock_max_buffers) 12
set ::cts(block_clock_delay_offset) 2.0

set ::cts(hold_margin) 15

# Repair slew and load to 80% of their limits on the built tree, as at
# placement
set ::cts(design_margin) 20

# Routing
# Keep 0.15 of each layer free. Run top-13 ended 36,911 tracks over a capacity
# reduced by 0.25 and still routed with no violation.
set ::route(adjustments) {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set ::route(fill_cells) {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# Repair hold in shift mode as well, at the clock tree and the global route
set ::route(shift_hold_repair) 1

# Repair hold on the global route's wires to 5 ps and leave the rest of the
# margin to the routed repair. At 15 ps, 4,496 hold buffers for 389 ends
# overflowed the incremental route (run top-16).
set ::route(hold_margin) 5

# Routed repair
set ::final(setup_margin) 5
set ::final(hold_margin) 10

# Keep slew and load 10% inside their limits when the routed repair mends them
set ::final(design_margin) 10

# Repair the nets of the held test ports in the routed repair as well, and
# let it take small gains on a narrow miss. Run top-29 ended its routed
# repair 1.1 ps short on one endpoint.
set ::final(repair_held_ports) 1
set ::final(close_narrow_miss) 1

# Delay the clock of result registers that arrive over 25 ps early of the
# mean, ahead of the routed repair. Their routed leaves came up to 42 ps
# earlier than the placed tree had them, so 19 fell outside the 37.0 ps
# window at sign-off (run top-27). A BUFx2 adds about 17 ps at SS.
set ::final(port_clock) core_clk
set ::final(port_outputs) {res_valid[*] res_hit[*] res_flow_id[*] res_tag[*]}
set ::final(port_window) 25
set ::final(port_buffer) BUFx2_ASAP7_75t_L
set ::final(port_buffer_delay) 17
