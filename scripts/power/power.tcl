# Power of one activity window

set window $::env(POWER_WINDOW)
set report_dir $::env(POWER_REPORT_DIR)
file mkdir $report_dir
set figures [open $report_dir/$window.figures w]
puts $figures "window $window"

foreach name {POWER_TOP_NETLIST POWER_SLICE_NETLIST POWER_ACTIVITY} {
    if {![file exists $::env($name)]} {
        puts "power: FAIL, $name $::env($name) is missing"
        exit 1
    }
}

# Read cells and macros at the slow corner, as the layout flow does
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_2048x39.lef
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_2048x39.lib

# Link the top with the slice netlist in place of its abstract
puts "power: $window, netlists $::env(POWER_TOP_NETLIST) and $::env(POWER_SLICE_NETLIST)"
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design -hier fle_top
read_sdc constraints/fle_top.func.sdc

set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# Read parasitics where the routed flow wrote them
set parasitics {}
foreach {name paths} {POWER_TOP_SPEF {{}} POWER_SLICE_SPEF {u_slice0 u_slice1 u_slice2 u_slice3}} {
    set spef $::env($name)
    if {$spef eq ""} {
        lappend parasitics none
        continue
    }
    if {![file exists $spef]} {
        puts "power: FAIL, $name $spef is missing"
        exit 1
    }
    foreach path $paths {
        if {$path eq ""} {
            read_spef $spef
        } else {
            read_spef -path $path $spef
        }
    }
    lappend parasitics extracted
}
puts $figures "parasitics [join $parasitics /]"
puts "power: parasitics of top and slice: [join $parasitics /]"

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

# Count the standard-cell pins that the activity reaches. Pins of the top's
# ports, of the slice instances and of the macros do not count.
set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    dict set macros [get_full_name $cell] 1
}
proc count_cell_pins {text} {
    set count 0
    foreach line [split $text "\n"] {
        set path [lindex [regexp -all -inline {\S+} $line] end]
        set slash [string last / $path]
        if {$slash < 0} {
            continue
        }
        set instance [string map [list "\\" ""] [string range $path 0 [expr {$slash - 1}]]]
        if {[dict exists $::macros $instance] || $instance in $::slices} {
            continue
        }
        incr count
    }
    return $count
}
with_output_to_variable annotated_text {report_activity_annotation -report_annotated}
with_output_to_variable unannotated_text {report_activity_annotation -report_unannotated}
set annotated [count_cell_pins $annotated_text]
set unannotated [count_cell_pins $unannotated_text]
puts $figures "cell_pins [expr {$annotated + $unannotated}]"
puts $figures "cell_pins_annotated $annotated"
puts "power: activity on $annotated of [expr {$annotated + $unannotated}] standard-cell pins"

# Record each slice's gated clock in transitions per core cycle
set period [expr {[get_property [get_clocks core_clk] period] * 1e-12}]
foreach slice $slices {
    set activity [get_property [get_pins $slice/u_root_gate.u_icg/GCLK] activity]
    set per_cycle [expr {[lindex $activity 0] * $period}]
    puts $figures "gated_clock_$slice [format %.4f $per_cycle] [lindex $activity 2]"
    puts "power: $slice gated clock [format %.3f $per_cycle] transitions a cycle ([lindex $activity 2])"
}

# Report power by group
report_power -digits 6
report_power -digits 6 -format json > $report_dir/$window.json
close $figures
puts "power: wrote $report_dir/$window.json and $report_dir/$window.figures"
