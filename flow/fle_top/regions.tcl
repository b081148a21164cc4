# fle_top interface regions

# Keep each slice's interface registers above that slice, results included. The engine drives one
# request bus to all four slices and reads one merged response, so only those
# buses run the width of the north strip. Left free, the placer pulled all four
# copies to the engine and 4,900 nets ran along the strip (runs/top-10.rst).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach name $slices {
    set box [[$block findInst $name] getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMax]
    set y1 [expr {$y0 + round($::floorplan(interface_height) * $dbu)}]
    set region [odb::dbRegion_create $block slice${index}_interface]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region slice${index}_interface]

    # Request, response, result and seed registers of this slice
    set count 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[regexp "^(upd_\[a-z_\]+_q|result_\[a-z_\]+_q|u_engine\\.seed_q)\\\\?\\\[$index\\\\?\\\]" $inst_name]} {
            $group addInst $inst
            incr count
        }
    }
    puts "regions: slice $index interface, $count registers in [format %.1f $::floorplan(interface_height)] um above $name"
    if {$count == 0} {
        error "regions: no interface register found for $name"
    }
    incr index
}
