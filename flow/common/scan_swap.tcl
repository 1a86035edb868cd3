# Scan flops: each DFFHQNxN becomes SDFHxN of the same threshold, SE on scan_en, SI open
# until the chains are stitched after global placement. The cells share CLK, D and QN, so
# only the master changes; the instance keeps its name for the checks that pair registers.
set block [ord::get_db_block]
set db [ord::get_db]

set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    error "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
        continue
    }
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan eq "NULL"} {
        error "no scan twin for $name"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set instance_name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan $instance_name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    if {$status ne "NONE"} {
        $flop setOrient $orient
        $flop setLocation {*}$location
        $flop setPlacementStatus $status
    }
    incr swapped
}

# Flops with an asynchronous clear (the reset synchronizers) have no scan twin and stay
# off the chains.
set left 0
set unscanned 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $name]} {
        incr unscanned
    } elseif {[regexp {^DFF} $name]} {
        incr left
    }
}
if {$left} {
    error "$left flops have no scan twin"
}
puts "Scan swap: $swapped flops, $unscanned with asynchronous clear left out"
