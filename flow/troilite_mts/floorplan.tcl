# troilite_mts floorplan: partitions along the south edge, reorder SRAMs in the strip
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Partitions
# u_part0 to u_part3 stand west to east with 8.016 um between them. Their origins sit on
# the M5 pitch, so that their north and south pins meet the top's tracks.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mts_part"} {
        lappend partitions [list [$inst getName] $inst]
    }
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] { lindex $entry 1 }]
if {[llength $partitions] != 4} {
    error "expected 4 mts_part instances, found [llength $partitions]"
}
set width [[[lindex $partitions 0] getMaster] getWidth]
set height [[[lindex $partitions 0] getMaster] getHeight]
set gap [expr {round(8.016 * $dbu)}]
set first [expr {round(4.992 * $dbu)}]
set bottom [$core yMin]
foreach inst $partitions {
    set index [lsearch $partitions $inst]
    $inst setOrient R0
    $inst setLocation [expr {$first + $index * ($width + $gap)}] $bottom
    $inst setPlacementStatus FIRM
    puts "Partition [$inst getName] at [expr {[[$inst getBBox] xMin] / double($dbu)}]"
}

# Reorder SRAMs
# Each stands over the east part of its partition with its pins facing west, where the
# collection registers gather the partition's results.
set sram_offset [expr {round(140.016 * $dbu)}]
set sram_y [expr {$bottom + $height + round(5.0 * $dbu)}]
set sram_y [expr {($sram_y + 47) / 48 * 48}]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend srams [list [$inst getName] $inst]
    }
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] { lindex $entry 1 }]
if {[llength $srams] != 4} {
    error "expected 4 fakeram7_64x256 instances, found [llength $srams]"
}
foreach inst $srams partition $partitions {
    $inst setOrient R0
    $inst setLocation [expr {[[$partition getBBox] xMin] + $sram_offset}] $sram_y
    $inst setPlacementStatus FIRM
    puts "SRAM [$inst getName] over [$partition getName]"
}

# Scan flops
source $::env(FLOW_COMMON)/scan_swap.tcl
