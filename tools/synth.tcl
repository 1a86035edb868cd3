# gatesyn script: gatesyn tools/synth.tcl TOP OUT_DIR SDC SOURCES..
# Environment: FLOW_HOME, VT_LIST (first gives the tie cells), MACRO_LIBS, BLACKBOXES, NUM_CORES,
# KEEP_MODULES (kept in place, for the area record by unit only).
lassign $argv top out sdc
set sources [lrange $argv 3 end]
file mkdir $out

proc env_or {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
    return $default
}

set_thread_count [env_or NUM_CORES 8]

# Slow corner libraries, macros last
set platform $::env(FLOW_HOME)/platforms/asap7
set vts [env_or VT_LIST "LVT RVT SLVT"]
set libs {}
foreach vt $vts {
    set tag [string map {VT ""} $vt]
    lappend libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}VT_SS_nldm_*.lib*]]
}
lappend libs {*}[env_or MACRO_LIBS ""]

# Scan flops and clock gates come later or by hand; DFFHQx4 and DFFLQx4 have no scan twin.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFL* DHL* DLL*
}
read_liberty -dont_use $dont_use {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    set tag [string map {VT ""} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set first [string map {VT ""} [lindex $vts 0]]
set_tie_cells -per_port -high [list TIEHIx1_ASAP7_75t_$first H] -low [list TIELOx1_ASAP7_75t_$first L]
set_port_buffer BUFx2_ASAP7_75t_$first

# Registers keep their names, polarity and number, so the checks that pair registers can follow.
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

# Area by unit: each named module built where it stands, with the times of the whole design
set keep_modules [env_or KEEP_MODULES ""]
if {$keep_modules ne ""} { set_keep_hierarchy -in_place {*}$keep_modules }

set read_args {-ignore_assertions}
foreach module [env_or BLACKBOXES ""] { lappend read_args -blackbox $module }
read_rtl -top $top {*}$read_args {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out/stages
write_netlist $out/$top.v

report_results
report_cell_usage -flat
if {$keep_modules ne ""} { report_cell_usage }
report_estimate -path_count 4
