# Hand-off constraints of one mode

source [file join [file dirname [info script]] common.tcl]

set mode $::env(HANDOFF_MODE)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

read_views slow
read_db $build_dir/$::env(HANDOFF_STAGE).odb
read_spef $build_dir/final.spef

# Hold the test ports as the sign-off modes do. Layout leaves them free at
# the slice, which matches no mode of the block.
set ::place(free_test_ports) 0
set ::design(sdc) constraints/$level.$mode.sdc
read_clocked_constraints

# Write the constraints with the port budgets' reference registers and the
# sourced files resolved, so that no helper is needed to read them
write_sdc -no_timestamp $out_dir/$level.$mode.sdc
