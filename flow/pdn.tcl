# Power grid stage

source [file join [file dirname [info script]] common.tcl]

open_stage 2_floorplan
if {![info exists ::power(grid)]} {
    set ::power(grid) $flow_dir/pdn_[string map {fle_ {}} $level].tcl
}
source $::power(grid)
save_stage 3_pdn
