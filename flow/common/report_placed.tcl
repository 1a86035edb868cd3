# Report of a stage at the slow corner: timing, global-route congestion, DEF for sign-off
set results $::env(RESULTS_DIR)
set out $::env(PLACED_REPORTS)
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
set prefix [expr {$stage eq "3_place" ? "placed" : $stage}]
file mkdir $out

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $results/$stage.odb
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
write_def $::env(PLACED_DEF)

# Timing
estimate_parasitics -placement
set summary [open $out/${prefix}_timing.txt w]
puts $summary "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $summary "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $summary "hold_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
close $summary
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/${prefix}_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/${prefix}_hold.txt
report_design_area > $out/${prefix}_area.txt
report_cell_usage > $out/${prefix}_cells.txt

# Congestion estimate
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_report_file $out/${prefix}_congestion.rpt -verbose
