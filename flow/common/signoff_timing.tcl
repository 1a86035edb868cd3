# Timing of a routed level in one sign-off mode at one corner, read as the sign-off reads it:
# the DEF in OpenROAD, the parasitics of its extraction, then the constraints.
# REPORT_LEFS, REPORT_DEF, REPORT_LIBS (macros and blocks; %CORNER% stands for the corner),
# REPORT_SPEF, REPORT_SDC, REPORT_SEQ_DIR, REPORT_MODE, REPORT_CORNER (slow, typical or fast), REPORT_OUT.
# One session a mode and corner: several corners in one session mix their clock latencies,
# and an input delay with a reference pin can't be read twice.
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]

# The sequential cells from REPORT_SEQ_DIR, a copy whose clock gates time in scan shift too
foreach group {AO INVBUF OA SIMPLE SEQ} {
    set folder [expr {$group eq "SEQ" ? $::env(REPORT_SEQ_DIR) : "$::env(PLATFORM_DIR)/lib/NLDM"}]
    foreach vt {RVT LVT SLVT} {
        read_liberty [lindex [lsort [glob $folder/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2*.lib*]] 0]
    }
}
foreach lib $::env(REPORT_LIBS) {
    read_liberty [string map [list %CORNER% $corner] $lib]
}
foreach lef $::env(REPORT_LEFS) {
    read_lef $lef
}
read_def $::env(REPORT_DEF)
read_spef $::env(REPORT_SPEF)
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# The constraints' loads count once the parasitics are read again.
read_spef $::env(REPORT_SPEF)

set out [open $::env(REPORT_OUT) w]
puts $out [format "%-5s %-5s setup wns %7.1f tns %8.1f  hold wns %6.1f tns %8.1f ps" $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $out
report_checks -path_delay max -group_path_count 3 -digits 1 > [file rootname $::env(REPORT_OUT)]_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > [file rootname $::env(REPORT_OUT)]_hold.txt
