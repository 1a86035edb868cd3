# Reset synchronizers at their pins, fixed before global placement
# Each stream's synchronizer only cuts that stream's valid and ready, so it stands at the
# south end of the gap west of its partition, next to the sample pins. The link's stands
# under bf_valid and the core's beside rst_n. Every stage of each is FIRM on a free site.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Boxes that a synchronizer must not overlap: fixed cells now, and each one placed here
set ::sync_taken {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::sync_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc site_is_free {x0 y0 x1 y1} {
    foreach box $::sync_taken {
        lassign $box a b c d
        if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
            return 0
        }
    }
    return 1
}

# Nearest free site to (x, y), in DBU, on rows within 20 um
proc place_near {name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    set best_cost -1
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        if {abs($row_y - $y) > 20 * $dbu} {
            continue
        }
        set site [[$row getSite] getWidth]
        set low [$box xMin]
        set high [expr {[$box xMax] - $width}]
        if {$high < $low} {
            continue
        }
        set start [expr {$low + (min(max($x, $low), $high) - $low) / $site * $site}]
        for {set step 0} {$step < 400} {incr step} {
            set found 0
            foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$candidate < $low || $candidate > $high} {
                    continue
                }
                if {[site_is_free $candidate $row_y [expr {$candidate + $width}] [expr {$row_y + $height}]]} {
                    set cost [expr {abs($candidate - $x) + abs($row_y - $y)}]
                    if {$best_cost < 0 || $cost < $best_cost} {
                        set best_cost $cost
                        set best [list $candidate $row_y [$row getOrient]]
                    }
                    set found 1
                }
            }
            if {$found} {
                break
            }
        }
    }
    if {$best eq ""} {
        error "no free site near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] for $name"
    }
    lassign $best px py orient
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus FIRM
    lappend ::sync_taken [list $px $py [expr {$px + $width}] [expr {$py + $height}]]
    puts [format "Synchronizer %s at %.3f %.3f" $name [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
}

proc place_sync {prefix stages x y} {
    for {set stage 0} {$stage < $stages} {incr stage} {
        place_near "${prefix}.stage_q\[$stage\]\$_DFF_PN0_" $x $y
    }
}

# Streams: the gap west of each partition, at the south edge
for {set stream 0} {$stream < 4} {incr stream} {
    set partition [$block findInst u_part$stream]
    set x [expr {[[$partition getBBox] xMin] - round(4.0 * $dbu)}]
    place_sync "u_reset.u_stream_reset_sync\[$stream\].u_sync" 4 $x [$core yMin]
}

# Link: under bf_valid on the top row
set pin [[$block findBTerm bf_valid] getBBox]
place_sync u_reset.u_link_reset_sync 4 [$pin xMin] [expr {[$core yMax] - $row_height}]

# Core: beside rst_n on the west edge
set pin [[$block findBTerm rst_n] getBBox]
place_sync u_reset.u_core_reset_sync 2 [$core xMin] [$pin yMin]
