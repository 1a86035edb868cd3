# Macro placement and supply connections of a placed level: CHECK_STAGE, CHECK_REPORTS
set out $::env(CHECK_REPORTS)
file mkdir $out

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set faults {}

proc microns {value} {
    format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macros: placed, inside the core, on the manufacturing grid, clear of each other
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        lappend faults "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name at ([microns [$box xMin]], [microns [$box yMin]]) -\
            ([microns [$box xMax]], [microns [$box yMax]]) leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name at ([microns $x], [microns $y]) is off the manufacturing grid"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set one [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax]
            && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            lappend faults "macros [[lindex $macros $first] getName] and\
                [[lindex $macros $second] getName] overlap"
        }
    }
}

# Supply pins: each on a net of its own kind
set pins 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set kind [[$pin getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        incr pins
        set net [$pin getNet]
        if {$net eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $kind} {
            lappend faults "supply pin [$inst getName]/[[$pin getMTerm] getName] is on\
                [$net getName], a [string tolower [$net getSigType]] net"
        }
    }
}

# Grid: every shape of each supply net joined. Cells are not legalized yet, so only the
# grid and the macros' pins are judged here.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set failed [catch {check_power_grid -net [$net getName] -floorplanning \
        -error_file $out/grid_[$net getName].rpt} joined]
    if {$failed || !$joined} {
        lappend faults "supply net [$net getName] fails check_power_grid"
    }
}

set report [open $out/layout.txt w]
puts $report "macros [llength $macros], supply pins $pins, faults [llength $faults]"
foreach fault $faults {
    puts $report $fault
}
close $report
if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] layout faults, see $out/layout.txt"
}
puts "layout check: [llength $macros] macros and $pins supply pins clean"
