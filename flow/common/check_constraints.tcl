# Constraint checks of one mode on a placed level: CHECK_MODE, CHECK_STAGE, CHECK_REPORTS
set mode $::env(CHECK_MODE)
set out $::env(CHECK_REPORTS)
file mkdir $out

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

# The flow's own mode leaves SIGNOFF_MODE unset.
if {$mode ne "flow"} {
    set ::SIGNOFF_MODE $mode
}
read_sdc $::env(CONSTRAINTS_SDC)

# Every endpoint timed, every port constrained, every register clocked
set report $out/constraints_$mode.txt
set clean [check_setup -verbose > $report]
if {!$clean || [file size $report] > 0} {
    error "mode $mode: check_setup found gaps in the constraints, see $report"
}
puts "mode $mode: check_setup clean"
