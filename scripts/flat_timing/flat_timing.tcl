# Flat timing of the top and its slices

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top [setting FLAT_TOP fle_top]
set netlists [setting FLAT_NETLISTS]
set slices [setting FLAT_SLICE_INSTANCES]
set sdc [setting FLAT_SDC]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set stage [setting FLAT_STAGE]
set clocks [setting FLAT_CLOCKS [expr {$stage eq "final" ? "propagated" : "ideal"}]]
set out_dir [setting FLAT_OUT]
file mkdir $out_dir

# Keep each figure and problem for the summary
set summary {}
set problems {}

proc record {key value} {
    lappend ::summary [list $key $value]
    puts "flat_timing: $key $value"
}

proc problem {text} {
    lappend ::problems $text
    puts "flat_timing: FAIL $text"
}

# Write the summary and end the session, failed if anything went wrong
proc finish {} {
    set channel [open $::out_dir/summary.tsv w]
    foreach pair $::summary {
        puts $channel [join $pair \t]
    }
    foreach text $::problems {
        puts $channel "problem\t$text"
    }
    set status [expr {[llength $::problems] ? "fail" : "pass"}]
    puts $channel "status\t$status"
    close $channel
    puts "flat_timing: $::mode $::corner $status"
    exit [expr {$status eq "pass" ? 0 : 1}]
}

# Check the session's inputs
record mode $mode
record corner $corner
record stage $stage
if {$stage ni {final placed}} {
    problem "unknown stage '$stage', expected final or placed"
    finish
}
if {$clocks ni {propagated ideal}} {
    problem "unknown clocks '$clocks', expected propagated or ideal"
    finish
}
if {$corner ni {slow fast}} {
    problem "unknown corner '$corner', expected slow or fast"
    finish
}
foreach file [concat $netlists $sdc] {
    if {![file exists $file]} {
        problem "missing input $file"
    }
}
if {[llength $problems]} {
    finish
}

# Read the kit and the SRAMs
puts "flat_timing: reading the $corner corner"
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_2048x39.lef

set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
}

# The SRAMs have a typical view only. The derate file of the constraints
# widens them by 10%.
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_2048x39.lib

# List the instances whose cell is neither a LEF master nor a module read
proc find_unlinked {files} {
    set known {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            dict set known [$master getName] 1
        }
    }
    set instances {}
    foreach file $files {
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*module\s+([\w$]+)} $line -> name]} {
                dict set known $name 1
            } elseif {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $line -> cell name]} {
                if {$cell ni {module input output inout wire reg assign}} {
                    lappend instances [list $cell $name]
                }
            }
        }
        close $channel
    }
    set unlinked {}
    foreach pair $instances {
        if {![dict exists $known [lindex $pair 0]]} {
            lappend unlinked $pair
        }
    }
    return $unlinked
}

# Link the whole design. The hierarchy is kept because read_spef -path can
# only join a slice's port nets to the top's nets through module ports.
puts "flat_timing: linking $top from $netlists"
foreach file $netlists {
    read_verilog $file
}
if {[catch {link_design -hier $top} message]} {
    set unlinked [find_unlinked $netlists]
    record unlinked_instances [llength $unlinked]
    foreach pair [lrange $unlinked 0 9] {
        puts "flat_timing: unlinked [lindex $pair 1] ([lindex $pair 0])"
    }
    problem "link_design $top failed ($message), [llength $unlinked] instances have no cell or module"
    finish
}
record unlinked_instances 0

# Count instances by cell and find those with signal pins but no Liberty view
set block [ord::get_db_block]
set cell_counts {}
foreach inst [$block getInsts] {
    dict incr cell_counts [[$inst getMaster] getName]
}
set no_view 0
foreach {cell count} $cell_counts {
    if {[llength [get_lib_cells -quiet */$cell]]} {
        continue
    }
    set signal_pins 0
    foreach mterm [[[ord::get_db] findMaster $cell] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins} {
        incr no_view $count
        puts "flat_timing: no Liberty view for $count instances of $cell"
    }
}
record instances [llength [$block getInsts]]
record no_timing_view $no_view
if {$no_view} {
    problem "$no_view instances with signal pins have no Liberty view"
}

# Check that every slice copy is there
foreach slice $slices {
    if {![llength [get_cells -quiet $slice]]} {
        problem "no slice instance $slice in $top"
    }
}
if {[llength $problems]} {
    finish
}

# Read the corner's parasitics of both levels, each slice copy from the
# slice's file. A corner reads only its own files, never another corner's.
set top_spef [setting FLAT_TOP_SPEF_$tag]
set slice_spef [setting FLAT_SLICE_SPEF_$tag]
proc read_parasitics {} {
    read_spef $::top_spef
    foreach slice $::slices {
        read_spef -path $slice $::slice_spef
    }
}

if {$stage eq "final"} {
    foreach level {top slice} file [list $top_spef $slice_spef] {
        if {$file eq "" || ![file isfile $file]} {
            problem "missing $corner parasitics of the $level '$file' (FLAT_[string toupper $level]_SPEF_$tag)"
        }
    }
    if {[llength $problems]} {
        finish
    }
    foreach level {top slice} file [list $top_spef $slice_spef] {
        record ${level}_parasitics $file
        record ${level}_parasitics_bytes [file size $file]
        record ${level}_parasitics_md5 [lindex [exec md5sum $file] 0]
    }
    puts "flat_timing: reading $top_spef, and $slice_spef for [join $slices {, }]"
    if {[catch read_parasitics message]} {
        problem "read_spef failed ($message)"
        finish
    }
} else {
    record top_parasitics none
    record slice_parasitics none
}

# Hide the slices' registers from the clock while the constraints are read.
# The port budgets then count from the mean arrival over the top's own
# registers, as in the sign-off, which times the slices by their views.
set slice_entries {}
foreach slice $slices {
    foreach boundary [get_pins $slice/*] {
        if {[get_property $boundary direction] ne "input"} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $boundary]]] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                lappend slice_entries $pin
            }
        }
    }
}
record slice_entry_pins [llength $slice_entries]
if {[llength $slice_entries]} {
    set_disable_timing $slice_entries
}

# Read the mode's constraints with the test ports held, as the top's layout
# reads them. With a tree the port budgets count from its mean arrival.
set ::free_test_ports 0
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
puts "flat_timing: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
    problem "read_sdc $sdc failed ($message)"
    finish
}
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
record clocks $clocks

# Compare the top's mean arrival with the mean over both levels
proc record_means {levels} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set mean none
        if {[llength [info commands mean_clock_arrival]]} {
            set mean [format %.2f [mean_clock_arrival $name]]
        }
        record ${name}_mean_${levels}_ps $mean
    }
}

record_means top
if {[llength $slice_entries]} {
    unset_disable_timing $slice_entries
}
record_means both

# List the registers that the port budgets count from. None may lie in a slice.
write_sdc $out_dir/constraints.sdc
set references {}
set channel [open $out_dir/constraints.sdc]
while {[gets $channel line] >= 0} {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> direction name pin]} {
        dict set references $name $pin 1
    }
}
close $channel
foreach name [lmap clock [all_clocks] {get_name $clock}] {
    set pins [expr {[dict exists $references $name] ? [dict keys [dict get $references $name]] : {}}]
    record ${name}_reference [expr {[llength $pins] ? [join $pins " "] : "none"}]
    foreach pin $pins {
        foreach slice $slices {
            if {[string match $slice/* $pin]} {
                problem "port budgets of $name count from $pin, a register of $slice"
            }
        }
    }
}

# Read the parasitics again, because the loads that the constraints set
# after the first reading are not timed until then.
if {$stage eq "final"} {
    if {[catch read_parasitics message]} {
        problem "read_spef failed after the constraints ($message)"
        finish
    }
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set channel [open $out_dir/annotation.rpt w]
    puts $channel $text
    close $channel
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        problem "report_parasitic_annotation could not be read, see $out_dir/annotation.rpt"
        finish
    }

    # Leave out drivers whose net reaches nothing, such as an adder's unused
    # carry. Their nets carry no parasitics and time no path.
    set unloaded 0
    set section {}
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
            set section [expr {$partly eq "" ? "none" : "partial"}]
            continue
        }
        set name [string trim $line]
        if {$section ne "none" || $name eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]
            || ([llength [get_pins -quiet -of_objects $net]] == 1
                && ![llength [get_ports -quiet -of_objects $net]])} {
            incr unloaded
        }
    }
    set unannotated [expr {$unannotated - $unloaded}]
    record unloaded_drivers $unloaded
    record unannotated_drivers $unannotated
    record partially_annotated_drivers $partial
    if {$unannotated || $partial} {
        problem "$unannotated drivers with loads have no parasitics and $partial only some, see $out_dir/annotation.rpt"
    }
}

# Pick the worst of the group paths
proc worst_path {paths} {
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Time the whole design
puts "flat_timing: timing"
set unset_slack 1e20
foreach {side name} {max setup min hold} {
    set slack [worst_slack -$side]
    if {abs($slack) > $unset_slack} {
        record ${name}_wns_ps none
        problem "no $name path is timed"
        continue
    }
    record ${name}_wns_ps [format %.2f $slack]
    record ${name}_tns_ps [format %.2f [total_negative_slack -$side]]
    set worst [worst_path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]]
    record ${name}_from [get_full_name [get_property $worst startpoint]]
    record ${name}_to [get_full_name [get_property $worst endpoint]]
    if {$slack < 0} {
        problem "$name slack [format %.2f $slack] ps"
    }
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {cap slew fanout} -digits 2 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {cap slew fanout} -digits 2 > $out_dir/hold.rpt

# Split the registers and SRAMs between the top and the slices
set top_sequential {}
set slice_sequential {}
set sequential {}
foreach inst [concat [all_registers -edge_triggered] \
        [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]] {
    dict set sequential [get_full_name $inst] $inst
}
dict for {name inst} $sequential {
    set owner top
    foreach slice $slices {
        if {[string match $slice/* $name]} {
            set owner slice
            break
        }
    }
    lappend ${owner}_sequential $inst
}
record top_sequential [llength $top_sequential]
record slice_sequential [llength $slice_sequential]

# Report the worst paths across the slice boundary, both ways
set crossings [list \
    top_to_slice $top_sequential $slice_sequential \
    slice_to_top $slice_sequential $top_sequential \
    input_to_slice [all_inputs -no_clocks] $slice_sequential \
    slice_to_output $slice_sequential [all_outputs]]
set report $out_dir/crossings.rpt
file delete $report
foreach {crossing from to} $crossings {
    foreach {side name} {max setup min hold} {
        set key ${crossing}_${name}
        if {![llength $from] || ![llength $to]} {
            record ${key}_ps none
            continue
        }
        set ends [find_timing_paths -from $from -to $to -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            record ${key}_ps none
            continue
        }
        set worst [worst_path $ends]
        record ${key}_ps [format %.2f [get_property $worst slack]]
        record ${key}_from [get_full_name [get_property $worst startpoint]]
        record ${key}_to [get_full_name [get_property $worst endpoint]]
        set channel [open $report a]
        puts $channel "== $crossing, $name"
        close $channel
        report_checks -from $from -to $to -path_delay $side -group_path_count 5 \
            -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {cap slew fanout} \
            -digits 2 >> $report
    }
}

finish
