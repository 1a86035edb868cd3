# Timing of a stage at each corner, and the clock at the top's registers against the
# partitions' own registers: REPORT_STAGE, REPORT_PARASITICS (placement, global_routing
# or extraction), REPORT_DIR
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set out $::env(REPORT_DIR)
file mkdir $out
file delete $out/${stage}_clock.txt

set built [expr {![string match 3_* $stage]}]
if {$built} {
    set_propagated_clock [all_clocks]
}
# Parasitics: placement or global_routing estimates, or extraction read for each corner on
# its own
if {$::env(REPORT_PARASITICS) eq "extraction"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/${stage}_corners.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -$::env(REPORT_PARASITICS)
}

set summary [open $out/${stage}_corners.txt w]
foreach corner $::env(CORNERS) {
    puts $summary [format "%-5s setup wns %6.1f tns %8.1f  hold wns %6.1f tns %8.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Clock at the top's registers against the partitions' registers, whose arrival is that at
# the partition's clock pin plus the insertion delay of its timing view
# (max_clock_tree_path, taken at the pin's slew). Late arrivals stand for the slow corner
# and early ones for the fast corner.
proc view_insertion {lib slew} {
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
        error "$lib has no max_clock_tree_path"
    }
    set start [string first "lu_table_template($template)" $text]
    regexp -start $start {index_1\("([^"]*)"\)} $text -> index
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

if {$built} {
    set registers {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1 && [get_name $clocks] eq "clk"} {
            lappend registers $pin
        }
    }
    set partitions [get_cells -filter "ref_name == mts_part" *]
    foreach {corner extreme libs} [list slow max SLOW_LIB_FILES fast min FAST_LIB_FILES] {
        set view [lsearch -inline -glob $::env($libs) *mts_part_*.lib]
        set arrivals [lmap pin $registers { get_property $pin arrival_${extreme}_rise }]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $summary [format "%-5s top registers (%d): clock arrival %.1f to %.1f, mean %.1f ps" \
            $corner [llength $arrivals] $low $high $mean]
        foreach partition $partitions {
            set pin [get_pins [get_full_name $partition]/clk]
            set arrival [get_property $pin arrival_${extreme}_rise]
            set slew [get_property $pin slew_${extreme}_rise]
            set inside [view_insertion $view $slew]
            set total [expr {$arrival + $inside}]
            puts $summary [format "%-5s %s: pin %.1f + view %.1f = %.1f ps, %+.1f from the top's mean" \
                $corner [get_full_name $partition] $arrival $inside $total [expr {$total - $mean}]]
        }
    }
    foreach corner $::env(CORNERS) {
        report_clock_latency -clock clk -corner $corner -include_internal_latency -digits 1 \
            >> $out/${stage}_clock.txt
    }
}
close $summary
