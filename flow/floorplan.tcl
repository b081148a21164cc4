# Floorplan stage

source [file join [file dirname [info script]] common.tcl]

read_views slow
read_verilog $::env(FLOW_NETLIST)
link_design $::design(top)
read_constraints

source $flow_dir/$level/floorplan.tcl
source $flow_dir/scan_swap.tcl

# Check that every placement region still holds its registers after the swap
foreach group [[ord::get_db_block] getGroups] {
    set count [llength [$group getInsts]]
    puts "floorplan: group [$group getName] holds $count instances"
    if {$count == 0} {
        error "floorplan: group [$group getName] lost its instances"
    }
}

report_stage 2_floorplan
save_stage 2_floorplan
