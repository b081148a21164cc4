# Block views from the final layout

# Run one corner a session. With several corners loaded, every view takes
# the slow clock-to-output and hides hold at the top.
source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_views $corner
read_db $build_dir/9_final.odb

# Leave the port drivers out, since the timing model would count them into every arc
set ::port_drivers 0
read_spef $build_dir/final.spef
read_clocked_constraints

# Write the mean clock arrival at the block's registers, which the top
# aligns with its own
set tag [dict get {slow ss fast ff typical tt} $corner]
set insertion [open $view_dir/${level}_${tag}_insertion.tcl w]
puts $insertion "set ::block_insertion($level) [format %.1f [mean_clock_arrival core_clk]]"
close $insertion

write_timing_model -library_name ${level}_$tag -cell_name $level $view_dir/${level}_$tag.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
