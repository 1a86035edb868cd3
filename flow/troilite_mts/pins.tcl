# troilite_mts pins: streams and fire south, link north, the rest west
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set link {}
set west {}
set streams [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^smp([0-3])_} $name -> stream]} {
        dict lappend streams $stream $name
    } elseif {$name eq "fire"} {
        continue
    } elseif {[string match bf_* $name]} {
        lappend link $name
    } else {
        lappend west $name
    }
}

# Each stream goes to the south edge right under the sample pins of its partition.
dict for {stream names} $streams {
    set partition [$block findInst u_part$stream]
    set low {}
    set high {}
    foreach iterm [$partition getITerms] {
        if {![string match smp_* [[$iterm getMTerm] getName]]} {
            continue
        }
        set box [$iterm getBBox]
        lappend low [$box xMin]
        lappend high [$box xMax]
    }
    set left [expr {[tcl::mathfunc::min {*}$low] / $dbu - 1.0}]
    set right [expr {[tcl::mathfunc::max {*}$high] / $dbu + 1.0}]
    set_io_pin_constraint -pin_names $names -region bottom:[format %.3f $left]-[format %.3f $right]
}
# The firing strobe comes from the same front end as the streams, so it stands on the south
# edge too, west of the first partition, where it is closest to the sequencer at the west end.
set first [$block findInst u_part0]
set fire_right [expr {[[$first getBBox] xMin] / $dbu}]
set_io_pin_constraint -pin_names fire -region bottom:0.000-[format %.3f $fire_right]

# The link's pins stand over the gap between the second and third reorder SRAMs, where its
# output registers gather the four read buses, so that no wire to a pin runs over an SRAM.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend srams [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set srams [lsort -integer -index 0 $srams]
set link_left [expr {[lindex $srams 1 1] / $dbu + 5.0}]
set link_right [expr {[lindex $srams 2 0] / $dbu - 5.0}]
set_io_pin_constraint -pin_names $link -region top:[format %.3f $link_left]-[format %.3f $link_right]
set_io_pin_constraint -pin_names $west -region left:*
