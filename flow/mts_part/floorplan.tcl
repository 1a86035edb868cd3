# mts_part floorplan: SRAM row, pin channels, clock pin, scan flops
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# SRAM row
# Eight SRAMs stand along the south edge in facing pairs: MY, pin channel, R0. Their pins
# are all on one M4 edge, so the two SRAMs of a pair share one channel, and neighbouring
# pairs stand back to back.
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend rams [list [$inst getName] $inst]
    }
}
set rams [lmap entry [lsort -dictionary -index 0 $rams] { lindex $entry 1 }]
if {[llength $rams] != 8} {
    error "expected 8 fakeram_256x128 instances, found [llength $rams]"
}

set ram_width [[[lindex $rams 0] getMaster] getWidth]
set ram_height [[[lindex $rams 0] getMaster] getHeight]
set channel [um 12.0]
set pair [expr {2 * $ram_width + $channel}]
set row_width [expr {4 * $pair}]
set site [um 0.054]
set track [um 0.048]
set row_x [expr {[$core xMin] + (([$core dx] - $row_width) / 2) / $site * $site}]
# M4 pins stay on track when the origin is on the M4 pitch.
set row_y [expr {(([$core yMin] + $track - 1) / $track) * $track}]

set channels {}
for {set index 0} {$index < 8} {incr index} {
    set inst [lindex $rams $index]
    set pair_x [expr {$row_x + ($index / 2) * $pair}]
    if {$index % 2 == 0} {
        set x $pair_x
        set orient MY
    } else {
        set x [expr {$pair_x + $ram_width + $channel}]
        set orient R0
        lappend channels [list [expr {$pair_x + $ram_width}] [expr {$pair_x + $ram_width + $channel}]]
    }
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts "SRAM [$inst getName] $orient at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}

# Pin channels
# The channels carry the SRAM buses, so no standard cell goes into them.
set ram_top [expr {$row_y + $ram_height}]
foreach span $channels {
    lassign $span left right
    odb::dbBlockage_create $block $left [$core yMin] $right $ram_top
}

# Clock pin
# The top's tree drops to the clock pin at the middle of the north edge.
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name clk -layer M5 -location [list $middle [expr {[$die yMax] / double($dbu)}]] \
    -pin_size {0.024 0.4} -force_to_die_boundary

# Scan flops
source $::env(FLOW_COMMON)/scan_swap.tcl
