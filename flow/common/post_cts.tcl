# After the clock tree
set block [ord::get_db_block]

# Root of a clock net: back through buffers and inverters
proc clock_root_of {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Each SRAM gets a leaf buffer of its own, fed from the net above the register leaf nearest
# its clock pin. It is then clocked with the registers around it, and its pin's load and
# wire stay off their leaf, whose slew they would spoil.
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    foreach pin [$net getITerms] {
        set driver [$pin getInst]
        if {[$pin isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
            dict set leaves [[clock_root_of $net] getName] [$driver getName] $driver
        }
    }
}

# SRAM_CLOCK_BUFFER names the cell, else the smallest of the tree's buffers.
set buffer_name [expr {[info exists ::env(SRAM_CLOCK_BUFFER)] ? $::env(SRAM_CLOCK_BUFFER)
    : [lindex $::env(CTS_BUF_LIST) end]}]
set buffer_master [[ord::get_db] findMaster $buffer_name]
set index 0
foreach entry $::sram_clock_nets {
    lassign $entry name root
    set ram [$block findInst $name]
    set pin [$ram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found || ![dict exists $leaves $root]} {
        # No register leaf under that net: the pin goes back on it.
        $pin connect [$block findNet $root]
        puts "SRAM $name on $root, which has no register leaf"
        continue
    }
    set best ""
    set best_distance -1
    dict for {leaf_name leaf} [dict get $leaves $root] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    # Just above the SRAM row, over the pin; detailed placement legalizes it.
    set ram_top [[$ram getBBox] yMax]
    $buffer setLocation $pin_x [expr {$ram_top + round(5.0 * [$block getDbUnitsPerMicron])}]
    $buffer setPlacementStatus PLACED
    puts "SRAM $name on [$net getName], fed from [$feed getName] beside [$best getName]"
    incr index
}
global_connect

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
