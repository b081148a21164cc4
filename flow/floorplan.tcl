# Floorplan stage

source [file join [file dirname [info script]] common.tcl]

read_views slow
read_verilog $::env(FLOW_NETLIST)
link_design $::design(top)
read_constraints

source $flow_dir/$level/floorplan.tcl
source $flow_dir/scan_swap.tcl

report_stage 2_floorplan
save_stage 2_floorplan
