# Block views from the placed layout

# One corner a session: with several loaded, every view takes the slow
# clock-to-output and hides hold at the top.
source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_views $corner
read_db $build_dir/5_placed.odb
set ::port_drivers 0
read_constraints
estimate_parasitics -placement

set tag [dict get {slow ss fast ff typical tt} $corner]
write_timing_model -library_name ${level}_$tag -cell_name $level $view_dir/${level}_$tag.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
