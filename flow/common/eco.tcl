# ECO on the routed database: timing from extraction at each corner, and a repair round
# where setup misses ECO_SETUP_MARGIN or hold misses ECO_HOLD_MARGIN (ps): ECO_REPORTS
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set out $::env(ECO_REPORTS)
file mkdir $out
set_propagated_clock [all_clocks]

# One extraction, read for each corner on its own, or the fast corner keeps the slow
# corner's annotation.
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc summary {title} {
    set lines [list $title]
    set faults {}
    foreach corner $::env(CORNERS) {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        lappend lines [format "%-5s setup wns %6.1f tns %8.1f  hold wns %6.1f tns %8.1f ps" $corner \
            $setup [total_negative_slack -max -corner $corner] \
            $hold [total_negative_slack -min -corner $corner]]
        if {$setup < $::env(ECO_SETUP_MARGIN)} {
            lappend faults "$corner setup"
        }
        if {$hold < $::env(ECO_HOLD_MARGIN)} {
            lappend faults "$corner hold"
        }
    }
    puts [join $lines \n]
    return [list [join $lines \n] $faults]
}

define_process_corner -ext_model_index 0 X
extract $::env(RESULTS_DIR)/5_4_eco_before.spef
lassign [summary "routed"] before faults
set report [open $out/5_4_eco.txt w]
puts $report $before

# Repair round: nets of new, resized or moved cells lose their wires and are routed again.
proc repair_round {report} {
    set block [ord::get_db_block]
    set before_cells [dict create]
    foreach inst [$block getInsts] {
        dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    global_route -start_incremental
    set_dont_use $::env(DONT_USE_CELLS)
    repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    detailed_placement
    check_placement -verbose

    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} {
            continue
        }
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [dict size $touched] nets to route again"
    global_route -end_incremental
    global_connect

    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    if {![design_is_routed]} {
        error "ECO: nets are left unrouted"
    }

    extract $::env(RESULTS_DIR)/5_4_eco_after.spef
    lassign [summary "after the ECO"] after faults
    puts $report "[dict size $touched] nets routed again"
    puts $report $after
    if {[llength $faults]} {
        puts "ECO: still short at [join $faults {, }]"
    }
}

if {![llength $faults]} {
    puts $report "nothing to repair"
    puts "ECO: nothing to repair"
} else {
    puts "ECO: repairing [join $faults {, }]"
    repair_round $report
}
close $report
write_db $::env(RESULTS_DIR)/5_4_eco.odb
