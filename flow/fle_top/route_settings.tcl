# fle_top clock tree and routing settings

# Clock tree
set ::cts(wire_layer) M5
set ::cts(root_buffer) BUFx12_ASAP7_75t_L
set ::cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set ::cts(max_skew) 60
set ::cts(hold_margin) 15

# Routing
# top-13 ended 36,911 tracks over a capacity reduced by 0.25 and still routed
# with no violation, so the top keeps 0.15 of each layer free
set ::route(adjustments) {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set ::route(fill_cells) {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# Routed repair
set ::final(setup_margin) 5
set ::final(hold_margin) 10
