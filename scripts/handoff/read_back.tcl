# Hand-off netlist, parasitics and constraints read back

set top $::env(READ_TOP)
set netlist $::env(READ_NETLIST)
set spef $::env(READ_SPEF)
set sdc $::env(READ_SDC)
set problems 0

proc problem {text} {
    incr ::problems
    puts "read-back: $text"
}

# Read the cells and macros at the slow corner, as the integrator's timer does
foreach lib $::env(READ_LIBS) {
    read_liberty $lib
}
read_verilog $netlist
if {[catch {link_design $top} message]} {
    problem "link: $message"
    exit 1
}
puts "read-back: $top linked, [llength [get_cells *]] instances"

# Count the drivers without parasitics whose nets have a load. Outputs that
# drive nothing, such as unused carry outputs, have no wire to extract.
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    problem "no annotation report"
}
set loaded {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $name]
    }
    if {[llength $pins] == 0} {
        problem "annotation report names $name, which is no pin"
        continue
    }
    set net [get_nets -quiet -of_objects $pins]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
        lappend loaded $name
    }
}
puts "read-back: [llength [get_nets *]] nets, $unannotated drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded] > 0} {
    problem "drivers with loads but no parasitics: [lrange $loaded 0 9]"
}

read_sdc $sdc
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
foreach line [split $setup_text "\n"] {
    if {[string trim $line] ne ""} {
        puts "read-back: check_setup: $line"
    }
}

# Time the block, so that every constraint has been applied
report_checks -path_delay max -format end -group_path_count 1 -digits 1
report_checks -path_delay min -format end -group_path_count 1 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$problems > 0} {
    puts "read-back: $top FAIL"
    exit 1
}
puts "read-back: $top read"
