# Constraints of one mode (SDC_MODE) and corner role (SDC_ROLE: slow, typical or fast)
# written out flat for the hand-off: SDC_OUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The mode's own constraints after the clock tree, with the sign-off helpers resolved. The
# partition's port budgets differ by corner role.
set ::SIGNOFF_MODE $::env(SDC_MODE)
set ::SIGNOFF_ROLE $::env(SDC_ROLE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
