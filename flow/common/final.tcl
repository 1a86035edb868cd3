# DEF of the final database for sign-off, and the routed report at each corner:
# FINAL_DEF, FINAL_REPORTS
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set out $::env(FINAL_REPORTS)
file mkdir $out

# The DEF goes first: extraction drops the router's patches.
write_def $::env(FINAL_DEF)

# Parasitics, read for each corner on its own
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_final_corners.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

set summary [open $out/final_timing.txt w]
foreach corner $::env(CORNERS) {
    puts $summary [format "%-5s setup wns %6.1f tns %8.1f  hold wns %6.1f tns %8.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Cells without fill and taps, and utilization over the placeable area
set block [ord::get_db_block]
set cells 0
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set placeable [expr {double([$core dx]) * [$core dy]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set placeable [expr {$placeable - double([$box getDX]) * [$box getDY]}]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set placeable [expr {$placeable - double([$box getDX]) * [$box getDY]}]
}
puts $summary [format "cells %d, cell area %.1f um2, utilization %.1f%% of the placeable area" \
    $cells [expr {$area / double($dbu * $dbu)}] [expr {100.0 * $area / $placeable}]]
close $summary

report_design_area > $out/final_area.txt
report_cell_usage > $out/final_cells.txt
foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} \
        -digits 1 > $out/final_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $out/final_hold_$corner.txt
    report_clock_skew -corner $corner -digits 1 > $out/final_clock_$corner.txt
    report_clock_latency -corner $corner -digits 1 >> $out/final_clock_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.txt
