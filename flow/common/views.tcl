# Abstract of a level for the level above: LEF and one corner's timing view (VIEW_CORNER)
# from VIEW_STAGE. One corner a session, or every view gets the slow clock to output.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
file mkdir $out

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
# VIEW_TYPICAL_LIBS adds the typical views of blocks inside the level.
set typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
if {[info exists ::env(VIEW_TYPICAL_LIBS)]} {
    lappend typical {*}$::env(VIEW_TYPICAL_LIBS)
}
set libs [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) typical $typical] $corner]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# Views come from the constraints without the driving cell, which would be counted into
# every arc.
set routed [string match {[56]_*} $::env(VIEW_STAGE)]
set ::clock_tree_built [expr {$routed || [string match 4_* $::env(VIEW_STAGE)]}]
set ::env(TIMING_VIEW) 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# VIEW_SPEF gives the parasitics that the sign-off extracts, in place of the router's own.
if {$routed && [info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $out/$::env(DESIGN_NAME)_$corner.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
