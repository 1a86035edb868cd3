# Pins of a later revision: every signal pin where the base revision placed it, with the
# same layer and shape
set block [ord::get_db_block]
source $::env(FROZEN_PINS)

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins without a place in the base revision: [join [lrange $unplaced 0 9] {, }]"
}
