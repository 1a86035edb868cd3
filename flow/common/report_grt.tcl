# Global-route timing at each corner, and the gate to detailed routing: GRT_REPORTS
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set out $::env(GRT_REPORTS)
file mkdir $out

if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global route"
}

# Overflow stops the stage itself, since global routing runs without -allow_congestion.
# The congestion reports are not read here: an incremental route that ends clean can
# leave the markers of an earlier pass in them.

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Detailed routing starts only where setup and hold are within ROUTE_GATE_SETUP and
# ROUTE_GATE_HOLD (ps) at every corner.
set summary [open $out/5_1_grt_timing.txt w]
set faults {}
foreach corner $::env(CORNERS) {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts $summary [format "%-5s setup wns %6.1f tns %8.1f  hold wns %6.1f tns %8.1f ps" $corner \
        $setup [total_negative_slack -max -corner $corner] \
        $hold [total_negative_slack -min -corner $corner]]
    if {$setup < $::env(ROUTE_GATE_SETUP)} {
        lappend faults "$corner setup $setup ps"
    }
    if {$hold < $::env(ROUTE_GATE_HOLD)} {
        lappend faults "$corner hold $hold ps"
    }
}
puts $summary "overflow none"
close $summary

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/5_1_grt_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/5_1_grt_hold.txt
report_clock_skew -digits 1 > $out/5_1_grt_clock.txt
report_clock_latency -digits 1 >> $out/5_1_grt_clock.txt

if {[llength $faults]} {
    error "global route misses the gate to detailed routing: [join $faults {, }]"
}
