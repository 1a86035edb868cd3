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

# With SRAM_CLOCK_FROM_GATES = 1 an SRAM's leaf buffer is fed from the net that clocks the
# gates of the registers launching its write data. The SRAM then sees the clock one buffer
# after that net, where those registers see it after the gate and two buffers, so it is
# clocked a little ahead of them at every corner, and its hold time is met by the clock
# rather than by chains of hold buffers.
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
            lappend found $inst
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

# The clock net ahead of the gate that clocks most of those registers, among the gates on
# the SRAM's own gated tree; none where no such gate clocks them
proc gate_input_tap {ram root} {
    set count [dict create]
    foreach term [$ram getITerms] {
        if {![string match wd_in* [[$term getMTerm] getName]]} {
            continue
        }
        foreach register [launching_registers $term 0] {
            set register_root [clock_root_of [[$register findITerm CLK] getNet]]
            foreach driver [$register_root getITerms] {
                if {![$driver isOutputSignal] || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
                    continue
                }
                set gate_input [[$driver getInst] findITerm CLK]
                if {[[clock_root_of [$gate_input getNet]] getName] eq $root} {
                    dict incr count [[$gate_input getNet] getName]
                }
            }
        }
    }
    if {![dict size $count]} {
        puts "SRAM [$ram getName]: no clock gate on $root clocks its write data"
        return NULL
    }
    set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0]
    return [[ord::get_db_block] findNet $best]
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
    if {[info exists ::env(SRAM_CLOCK_FROM_GATES)] && $::env(SRAM_CLOCK_FROM_GATES)} {
        set tap [gate_input_tap $ram $root]
        if {$tap ne "NULL"} {
            set feed $tap
        }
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
