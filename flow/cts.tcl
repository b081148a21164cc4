# Clock tree stage

source [file join [file dirname [info script]] common.tcl]

open_stage 5_placed {slow fast}
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)

# Estimate clock wires on M5, whose resistance is a third of the platform's
# average, so that the tree is sized for the layers it will take
set_wire_rc -clock -layer $::cts(wire_layer)

# Build the tree through the clock gates, with a bound on skew
clock_tree_synthesis -root_buf $::cts(root_buffer) -buf_list $::cts(buffers) \
    -max_skew $::cts(max_skew) -apply_ndr root_only

# Time the built tree, then repair setup at the slow corner and hold at both
read_clocked_constraints
set_wire_rc -clock -layer $::cts(wire_layer)
estimate_parasitics -placement
report_clock_skew -digits 1
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::cts(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_stage 6_cts
report_gate 6_cts
save_stage 6_cts
