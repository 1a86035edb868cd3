# Close-up of an ECO: cells named PICTURE_CELLS (a pattern) and every net on their pins,
# highlighted in a window PICTURE_MARGIN um around them. PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells {}
foreach inst [$block getInsts] {
    if {[string match $::env(PICTURE_CELLS) [$inst getName]]} {
        lappend cells $inst
    }
}
if {![llength $cells]} {
    error "no cell matches $::env(PICTURE_CELLS)"
}

# Only cells and the changed nets: fill, taps, the grid and other wires are left out.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
set nets {}
foreach inst $cells {
    gui::highlight_inst [$inst getName] 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets [$net getName]] < 0} {
            lappend nets [$net getName]
        }
    }
}
foreach net $nets {
    gui::highlight_net $net 1
}

set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin $::env(PICTURE_MARGIN)
set area [list [expr {double($x0) / $dbu - $margin}] [expr {double($y0) / $dbu - $margin}] \
    [expr {double($x1) / $dbu + $margin}] [expr {double($y1) / $dbu + $margin}]]
puts "close-up of [llength $cells] cells and [llength $nets] nets over $area um"
save_image -area $area -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}] \
    $::env(PICTURE_PNG)
