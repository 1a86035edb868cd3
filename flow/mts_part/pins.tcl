# mts_part pins: samples at the mouth of the westmost channel, the rest on the north edge
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend rams [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set rams [lsort -integer -index 0 $rams]
set mouth_left [expr {[lindex $rams 0 1] / $dbu}]
set mouth_right [expr {[lindex $rams 1 0] / $dbu}]

set samples {}
set others {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
        continue
    }
    if {[string match smp_* $name]} {
        lappend samples $name
    } else {
        lappend others $name
    }
}

set_io_pin_constraint -pin_names $samples -region bottom:[format %.3f $mouth_left]-[format %.3f $mouth_right]
set_io_pin_constraint -pin_names $others -region top:*
