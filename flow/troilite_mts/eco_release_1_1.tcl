# Release 1.1 of the base top: a functional ECO on release 1.0's routed database.
# The sequencer must hold a firing start while the configuration writer waits for the
# partitions' gates (cfg_writing = we_q | state_q == OPEN). Every cell of release 1.0 keeps
# its place, new cells go onto fill sites and only the touched nets are routed again.
# ECO_START (odb and sdc of release 1.0, in RESULTS_DIR), ECO_REPORTS
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_REPORTS)
file mkdir $out
set_propagated_clock [all_clocks]

# Parasitics from one extraction, read for each corner on its own
define_process_corner -ext_model_index 0 X
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc corner_summary {} {
    set lines {}
    foreach corner $::env(CORNERS) {
        lappend lines [format "%-5s setup wns %6.1f tns %8.1f  hold wns %6.1f tns %8.1f ps" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    return [join $lines \n]
}

# Timing of the start register's inputs at each corner
proc start_paths {file} {
    set report [open $file w]
    close $report
    foreach corner $::env(CORNERS) {
        foreach delay {max min} {
            report_checks -path_delay $delay -corner $corner -through [get_pins $::start_pin] \
                -fields {slew cap fanout} -digits 1 >> $file
        }
    }
}

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# The only instance whose name, without escapes, is the register's name or starts with it
# and a '$'
proc find_register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO: [llength $found] instances for register $name"
    }
    return [lindex $found 0]
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    error "ECO: [$inst getName] drives no net"
}

proc is_buffer_or_inverter {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [string match INV* [[$inst getMaster] getName]]
}

# Cells in the combinational fan-in of a pin, up to registers, blocks and ports
proc fanin_cells {pin} {
    set cells [dict create]
    set nets [list [$pin getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [dict exists $cells [$inst getName]]} {
                continue
            }
            dict set cells [$inst getName] $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return $cells
}

# Nets that carry a register's output through buffers and inverters, with their polarity
# against the register's state (QN is inverted)
proc output_tree {inst} {
    set tree {}
    set pending [list [list [output_net $inst] 1]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net inverted
        set pending [lrange $pending 0 end-1]
        lappend tree [list $net $inverted]
        foreach term [$net getITerms] {
            set load [$term getInst]
            if {[$term isInputSignal] && ![[$load getMaster] isSequential] && [is_buffer_or_inverter $load]} {
                lappend pending [list [output_net $load] [expr {$inverted ^ [is_inverter $load]}]]
            }
        }
    }
    return $tree
}

# Fill cells in runs of abutting sites, row by row
proc fill_runs {} {
    set rows [dict create]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isFiller]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set runs {}
    dict for {y cells} $rows {
        set run {}
        foreach cell [lsort -integer -index 0 $cells] {
            if {[llength $run] && [lindex $run end 1] != [lindex $cell 0]} {
                lappend runs [list $y $run]
                set run {}
            }
            lappend run $cell
        }
        lappend runs [list $y $run]
    }
    return $runs
}

# Place a new cell on the fill sites nearest to (x, y) where it fits, and take out the fill
# cells under it. The gap it leaves is filled again after routing.
proc place_on_fill {inst x y} {
    set width [[$inst getMaster] getWidth]
    set site [[lindex [$::block getRows] 0] getSpacing]
    set best {}
    foreach run [fill_runs] {
        lassign $run row cells
        set start [lindex $cells 0 0]
        set end [lindex $cells end 1]
        if {$end - $start < $width} {
            continue
        }
        set left [expr {$x - $width / 2}]
        set left [expr {max($start, min($left, $end - $width))}]
        set left [expr {$start + (($left - $start) / $site) * $site}]
        set cost [expr {abs($left + $width / 2 - $x) + abs($row - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $left $cells]
        }
    }
    if {$best eq ""} {
        error "ECO: no fill run for [$inst getName]"
    }
    lassign $best cost row left cells
    set removed {}
    set orient ""
    foreach cell $cells {
        lassign $cell cell_start cell_end filler
        if {$cell_end > $left && $cell_start < $left + $width} {
            set orient [$filler getOrient]
            lappend removed [$filler getName]
            odb::dbInst_destroy $filler
        }
    }
    $inst setOrient $orient
    $inst setLocation $left $row
    $inst setPlacementStatus PLACED
    puts "ECO: [$inst getName] at ([microns $left], [microns $row]) in place of [join $removed {, }]"
    return $removed
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Timing before
extract $::env(RESULTS_DIR)/eco_before.spef
set before [corner_summary]
puts "release 1.0\n$before"

# The writer's state register and write enable, and the sequencer's start register
set states {}
foreach bit {0 1 2} {
    lappend states [find_register "u_cfg_write.state_q\[$bit\]"]
}
set write_enable [find_register u_cfg_write.we_q]
set start [find_register u_seq.start]
set starting [find_register u_seq.starting_q]
foreach register [concat $states [list $write_enable]] {
    if {[[$register findITerm QN] getNet] eq "NULL"} {
        error "ECO: [$register getName] has no QN net"
    }
}

# The pin where the write enable enters the start condition: a load of the enable's output
# tree inside the fan-in of both start registers that is not a buffer or inverter. The
# enable also goes to the partitions, and those loads stay as they are.
set cone [fanin_cells [$start findITerm D]]
set cone_starting [fanin_cells [$starting findITerm D]]
set entries {}
foreach entry [output_tree $write_enable] {
    lassign $entry net inverted
    foreach term [$net getITerms] {
        set load [$term getInst]
        if {![$term isInputSignal] || [[$load getMaster] isSequential] || [is_buffer_or_inverter $load]} {
            continue
        }
        if {[dict exists $cone [$load getName]] && [dict exists $cone_starting [$load getName]]} {
            lappend entries [list $term $net $inverted]
        }
    }
}
if {[llength $entries] != 1} {
    error "ECO: the write enable enters the start condition at [llength $entries] pins"
}
lassign [lindex $entries 0] entry_pin enable_net enable_inverted
set consumer [$entry_pin getInst]
set ::start_pin "[$consumer getName]/[[$entry_pin getMTerm] getName]"
puts "ECO: the write enable enters the start condition at $::start_pin ([[$consumer getMaster] getName])"
if {$enable_inverted} {
    error "ECO: the start condition takes the inverted enable, for which this change has no gate"
}
start_paths $out/start_before.txt

# Global routing follows every edit from here on.
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# New cells: open = ~s2 & ~s1 & s0 beside the state register, from its QN outputs, and
# writing = we_q | open beside the start condition. Synthesis kept the RTL's state encoding
# (OPEN is 3'd1), and the sign-off's equivalence check holds the result to the resynthesised
# RTL.
proc new_cell {master name} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "ECO: cannot create $name"
    }
    return $cell
}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

set state_inverter [new_cell INVx1_ASAP7_75t_R eco11_state0_inverter]
set open_gate [new_cell AND3x2_ASAP7_75t_R eco11_open_and]
set writing_gate [new_cell OR2x2_ASAP7_75t_R eco11_writing_or]
set state0_net [new_net eco11_state0]
set open_net [new_net eco11_open]
set writing_net [new_net eco11_writing]

# The QN of a state bit is 1 where the state bit is 0; bit 0 of OPEN is 1, so it goes
# through the inverter.
set state_nets {}
foreach register $states {
    lappend state_nets [[$register findITerm QN] getNet]
}
[$state_inverter findITerm A] connect [lindex $state_nets 0]
[$state_inverter findITerm Y] connect $state0_net
[$open_gate findITerm A] connect $state0_net
[$open_gate findITerm B] connect [lindex $state_nets 1]
[$open_gate findITerm C] connect [lindex $state_nets 2]
[$open_gate findITerm Y] connect $open_net

[$writing_gate findITerm A] connect $enable_net
[$writing_gate findITerm B] connect $open_net
[$writing_gate findITerm Y] connect $writing_net
$entry_pin disconnect
$entry_pin connect $writing_net

# Placement on fill sites: the state decode beside the state register, the OR beside the
# consumer. Nothing of release 1.0 moves.
set removed {}
lassign [centre $states] x y
lappend removed {*}[place_on_fill $state_inverter $x $y]
lappend removed {*}[place_on_fill $open_gate $x $y]
lassign [centre [list $consumer]] x y
lappend removed {*}[place_on_fill $writing_gate $x $y]
global_connect
check_placement -verbose

# Routing of the touched nets only: the new nets, and the nets that gained or lost a pin
set touched [list $state0_net $open_net $writing_net $enable_net {*}$state_nets]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/eco_release_1_1_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {![design_is_routed]} {
    error "ECO: nets are left unrouted"
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$violations} {
    error "ECO: detailed routing left $violations violations ($drc_report)"
}

# Fill the gaps that the new cells left
filler_placement -prefix ECO11_FILLER_ $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Timing after
extract $::env(RESULTS_DIR)/eco_after.spef
set after [corner_summary]
puts "release 1.1\n$after"
start_paths $out/start_after.txt

# Record: cells, nets and timing before and after
set added {}
foreach inst [$block getInsts] {
    if {[string match eco11_* [$inst getName]] || [string match ECO11_FILLER_* [$inst getName]]} {
        lappend added "[$inst getName] [[$inst getMaster] getName]"
    }
}
set record [open $out/eco_release_1_1.txt w]
puts $record "entry pin $::start_pin"
puts $record "cells added [llength $added]"
foreach line $added {
    puts $record "  added $line"
}
puts $record "fill cells removed [llength $removed]"
foreach name $removed {
    puts $record "  removed $name"
}
puts $record "nets routed again [llength $touched]"
foreach net $touched {
    puts $record "  net [$net getName]"
}
puts $record "release 1.0\n$before"
puts $record "release 1.1\n$after"
close $record

write_db $::env(RESULTS_DIR)/5_route.odb
