# Placement density map of a placed level, and the fill of the rows above its SRAMs:
# PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Rows above the highest macro, taps and fill left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
    }
}
set band_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_bottom} {
        set band_area [expr {$band_area + double([$box dx]) * [$box dy]}]
    }
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $band_bottom} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
puts [format "band above y %.2f um: %.1f um2 of cells in %.1f um2 of rows, %.1f%% full" \
    [expr {double($band_bottom) / $dbu}] [expr {$cell_area / $dbu / $dbu}] \
    [expr {$band_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $band_area}]]

gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}] \
    -display_option {"Heat Maps/Placement Density" true} $::env(PICTURE_PNG)
