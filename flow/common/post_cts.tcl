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

# With SRAM_CLOCK_ADVANCE (ps at the fast corner) an SRAM is clocked ahead of the registers
# that launch its write data, so that the SRAM's hold time is met by the clock and not by
# chains of hold buffers. Its leaf buffer is then fed from the nearest buffer of its gated
# tree whose output leads those registers' mean arrival by at least that much. The SRAM's
# own two buffers and their wire give back part of it.
set taps {}
if {[info exists ::env(SRAM_CLOCK_ADVANCE)]} {
    estimate_parasitics -placement
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match clkbuf_* [$inst getName]] || ![string match BUF* $master]} {
            continue
        }
        set out [$inst findITerm Y]
        lassign [$out getAvgXY] found x y
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_min_rise]
        lappend taps [list [$out getNet] $x $y $arrival [[clock_root_of [$out getNet]] getName]]
    }
}

# Registers behind a pin, back through at most eight levels of logic
proc launching_registers {term depth} {
    set net [$term getNet]
    if {$net eq "NULL" || $depth > 8} {
        return {}
    }
    set found {}
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend found [$inst getName]
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend found {*}[launching_registers $input [expr {$depth + 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

proc advanced_tap {ram root pin_x pin_y taps} {
    set registers {}
    foreach term [$ram getITerms] {
        if {[string match wd_in* [[$term getMTerm] getName]]} {
            lappend registers {*}[launching_registers $term 0]
        }
    }
    set launch {}
    foreach name [lsort -unique $registers] {
        lappend launch [get_property [get_pins $name/CLK] arrival_min_rise]
    }
    if {![llength $launch]} {
        error "no register launches the write data of [$ram getName]"
    }
    set target [expr {[tcl::mathop::+ {*}$launch] / [llength $launch] - $::env(SRAM_CLOCK_ADVANCE)}]
    set best ""
    set best_distance -1
    foreach tap $taps {
        lassign $tap net x y arrival tree
        if {$tree ne $root || $arrival > $target} {
            continue
        }
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best [list $net $x $y]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no tap of $root leads the launch of [$ram getName] by $::env(SRAM_CLOCK_ADVANCE) ps"
    }
    puts [format "SRAM %s: launch mean %.1f ps, tap at most %.1f ps" [$ram getName] \
        [expr {$target + $::env(SRAM_CLOCK_ADVANCE)}] $target]
    return $best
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
    if {[llength $taps]} {
        # A buffer beside the tap's driver carries the long wire to the SRAM, so that the
        # trunk keeps the load that the tree was balanced with.
        lassign [advanced_tap $ram $root $pin_x $pin_y $taps] tap tap_x tap_y
        set isolation [odb::dbInst_create $block $buffer_master clkbuf_sram_tap_$index]
        set feed [odb::dbNet_create $block clknet_sram_tap_$index]
        $feed setSigType CLOCK
        [$isolation findITerm A] connect $tap
        [$isolation findITerm Y] connect $feed
        $isolation setLocation $tap_x $tap_y
        $isolation setPlacementStatus PLACED
    }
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
