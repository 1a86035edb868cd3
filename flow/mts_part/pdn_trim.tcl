# SRAM pin edges: no supply via near the signal pins
# The straps that cross an SRAM drop M4-M5 vias on its M4 supply rails. Where a strap
# lands within half a micron of the pin edge, the via's M4 enclosure comes within 40 nm
# of the router's wire end on the neighbouring signal pin (M4.S.2). We remove those
# vias; every rail keeps the vias of the other straps across the macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.5 * $dbu)}]

set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set box [$inst getBBox]
    set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    lappend edges [list $pin_edge [$box yMin] [$box yMax]]
}

set removed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || $via eq ""} {
                set via [$sbox getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "M4"} {
                continue
            }
            set x_low [$sbox xMin]
            set x_high [$sbox xMax]
            set y_mid [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            foreach edge $edges {
                lassign $edge pin_edge y_low y_high
                if {$y_mid >= $y_low && $y_mid <= $y_high
                        && $x_high >= $pin_edge - $margin && $x_low <= $pin_edge + $margin} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "pdn_trim: removed $removed M4-M5 supply vias beside SRAM pin edges"
