# Stage netlist

set stage $::env(NETLIST_STAGE)
set out_dir $::env(NETLIST_DIR)
file mkdir $out_dir

read_db $::env(FLOW_BUILD)/$stage.odb

# Leave out taps, fillers and end caps, which have no function and no Liberty view
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
            lappend physical_only [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_only $out_dir/$stage.v
puts "write_netlist: $out_dir/$stage.v"

# Write a functional copy without the scan outputs, which the RTL ties low.
# The chains stay, and with scan_en low they do not reach the function.
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    error "write_netlist: $stage has no scan_out port"
}
write_verilog -remove_cells $physical_only $out_dir/${stage}_functional.v
puts "write_netlist: $out_dir/${stage}_functional.v without $removed scan outputs"
