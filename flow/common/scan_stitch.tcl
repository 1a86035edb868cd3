# Scan chains by location, after a first global placement
# SCAN_CHAINS holds one {scan_in scan_out clock_port} triple a chain. The flops of one
# clock are cut into that clock's chains by strips of equal count from west to east, and
# each strip is walked gate by gate in a serpentine. SDFH has only QN, so every stage
# inverts.
set block [ord::get_db_block]
set db [ord::get_db]

# Clock port of a flop: back through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set gate [$driver getInst]
        set next ""
        foreach pin [$gate getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
                set next [$pin getNet]
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

set chains $::env(SCAN_CHAINS)
set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend flops_by_clock $clock [list $x $y $inst]
}

set chains_by_clock [dict create]
foreach chain $chains {
    dict lappend chains_by_clock [lindex $chain 2] $chain
}
foreach clock [dict keys $flops_by_clock] {
    if {![dict exists $chains_by_clock $clock]} {
        error "flops on $clock but no chain for it"
    }
}

set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set band [expr {round(2.0 * [$block getDbUnitsPerMicron])}]

dict for {clock members} $flops_by_clock {
    set clock_chains [dict get $chains_by_clock $clock]
    set count [llength $clock_chains]
    set members [lsort -integer -index 0 $members]
    set total [llength $members]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $clock_chains $index] scan_in scan_out
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set strip [lrange $members $first $last]

        # Flops of one clock gate stay together, so that a link of the chain does not span
        # the skew between gated branches, which costs a hold buffer at nearly every link.
        # Gates follow each other from west to east by the mean place of their flops.
        set domains [dict create]
        foreach member $strip {
            lassign $member x y inst
            dict lappend domains [[[$inst findITerm CLK] getNet] getName] $x
        }
        set rank [dict create]
        set means [lmap {net xs} $domains { list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $net }]
        foreach entry [lsort -integer -index 0 [lsort -index 1 $means]] {
            dict set rank [lindex $entry 1] [dict size $rank]
        }

        # Serpentine in each gate's flops: bands of 2 um, alternating direction, from south
        # to north and back for the next gate
        set keyed {}
        foreach member $strip {
            lassign $member x y inst
            set domain [dict get $rank [[[$inst findITerm CLK] getNet] getName]]
            set row [expr {$domain % 2 ? -($y / $band) : $y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $domain $row $along $inst]
        }
        set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
            lindex $entry 3
        }]

        # A chain must not end on a synchronizer's first stage.
        set tail [expr {[llength $order] - 1}]
        while {$tail > 0} {
            set name [string map {\\ {}} [[lindex $order $tail] getName]]
            set matched 0
            foreach pattern $not_last {
                if {[string match $pattern $name]} { set matched 1 }
            }
            if {!$matched} break
            incr tail -1
        }
        if {$tail != [llength $order] - 1} {
            set order [concat [lrange $order 0 $tail-1] [lrange $order $tail+1 end] [list [lindex $order $tail]]]
        }

        # Chain input
        set input [$block findBTerm $scan_in]
        set net [$input getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $scan_in]
            $input connect $net
        }
        foreach flop $order {
            set pin [$flop findITerm SI]
            $pin disconnect
            $pin connect $net
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan"]
                [$flop findITerm QN] connect $net
            }
        }

        # Chain output: drop the tie cell and drive the port through a buffer
        set output [$block findBTerm $scan_out]
        set port_net [$output getNet]
        if {$port_net ne "NULL"} {
            foreach pin [$port_net getITerms] {
                set cell [$pin getInst]
                if {[string match TIE* [[$cell getMaster] getName]]} {
                    odb::dbInst_destroy $cell
                }
            }
            if {[llength [$port_net getITerms]]} {
                error "$scan_out is still driven after its tie cell was removed"
            }
        } else {
            set port_net [odb::dbNet_create $block $scan_out]
            $output connect $port_net
        }
        set buffer [odb::dbInst_create $block $buffer_master "[string map {[ _ ] {}} $scan_out]_buffer"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        set tail_flop [lindex $order end]
        $buffer setLocation {*}[$tail_flop getLocation]
        $buffer setPlacementStatus PLACED
        puts "Scan chain $scan_in -> $scan_out on $clock: [llength $order] flops, ends at [$tail_flop getName]"
    }
}
