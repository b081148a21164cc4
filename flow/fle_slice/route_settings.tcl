# fle_slice clock tree and routing settings

# Clock tree
set ::cts(wire_layer) M5
set ::cts(root_buffer) BUFx12_ASAP7_75t_L
set ::cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set ::cts(max_skew) 60
set ::cts(hold_margin) 15

# Routing
set ::route(adjustments) {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set ::route(fill_cells) {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
set ::route(hold_margin) 15

# Routed repair
set ::final(setup_margin) 5
set ::final(hold_margin) 10

# Leave the SRAM clocks to the tree builder
set ::cts(leaf_macros) {}
set ::cts(macro_clock_pin) clk
