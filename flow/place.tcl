# Global placement stage

source [file join [file dirname [info script]] common.tcl]

open_stage 3_pdn
set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)

# Weight the signal nets of up to 16 pins on the macros that the level names,
# so that the registers at those pins stay beside them. Clocks, the scan
# enable and other wide nets keep their weight.
if {[info exists ::place(pin_net_weight)]} {
    set weighted 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::place(pin_net_weight) $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match -nocase *clk* [$net getName]]
                    || [llength [$net getITerms]] + [llength [$net getBTerms]] > 16} {
                continue
            }
            $net setWeight [dict get $::place(pin_net_weight) $master]
            incr weighted
        }
    }
    puts "place: $weighted nets at macro pins weighted"
}

# Place once for the chain order, stitch, then place again driven by timing
global_placement -density $::place(density) -pad_left $::place(padding) -pad_right $::place(padding)
if {[info exists ::scan(stitch)]} {
    source $::scan(stitch)
} else {
    source $flow_dir/scan_stitch.tcl
}

# Ports that the constraints hold by case analysis get no port buffer and no
# repair, so the level names those whose nets must still be buffered. Left
# alone at the top, scan_en reached its clock gates' SE pins with 1.17 ns of
# slew and the scan inputs 20 SI pins over the limit (run top-27).
set held_ports {}
if {[info exists ::place(buffer_held_ports)]} {
    set held_ports [get_ports $::place(buffer_held_ports)]
}

# Buffer every port, so that the block's pins see one known cell
if {[llength $held_ports]} {
    unset_case_analysis $held_ports
}
buffer_ports -inputs -outputs
if {[llength $held_ports]} {
    set_case_analysis 0 $held_ports
}
global_placement -timing_driven -incremental -density $::place(density) -pad_left $::place(padding) -pad_right $::place(padding)

# Repair slew, capacitance and fan-out, the scan enable tree among them, and
# cut the wires that run longer than the level allows
estimate_parasitics -placement
set design_options {}
if {[info exists ::place(max_wire_length)]} {
    lappend design_options -max_wire_length $::place(max_wire_length)
}
if {[info exists ::place(design_margin)]} {
    lappend design_options -slew_margin $::place(design_margin) -cap_margin $::place(design_margin)
}
repair_design_held_ports_free {*}$design_options
report_stage 4_place
save_stage 4_place
