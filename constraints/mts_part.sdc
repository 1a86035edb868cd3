# mts_part constraints, in ps and fF
source /opt/signoff/sdc.tcl

# Modes: func and shift, from SIGNOFF_MODE (Tcl or environment). The layout flow gives
# none, so it times func with scan_en left free and shift paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clk
set period [expr {$mode eq "shift" ? 10000.0 : 888.8}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$built} {
    set_propagated_clock [get_clocks clk]
}

# Scan enable
# scan_en is held by case analysis in the sign-off modes only: off in func, on in shift.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Environment
# Timing views are written without the driving cell, which write_timing_model would
# otherwise count into every arc.
set_load 2.0 [all_outputs]
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Partition ports
# Every port but seq_clk_en has a register on both sides, so each side gets half the period.
# The scan ports take the same budget: scan_en is held by case analysis in func and shift,
# and the chains' ends are registers like the rest. seq_clk_en goes straight to the root
# gate, from a top flop that is balanced with this partition's registers. It gets the cycle
# from that flop less 150 ps for its clock to output and the wire to the pin, and, once the
# tree is built, less the tree latency.
set outside [at_mean_arrival clk]
set half [expr {$period / 2.0}]

# Budgets measured on the routed tops
# Both revisions' partition layouts were built against the budgets above, and the flow's
# own mode keeps them. The sign-off modes take, where the routed tops present less, what
# they present at each corner role (mts_part_budgets.sdc).
set measured {}
if {$mode ne "flow"} {
    source [file join [file dirname [info script]] mts_part_budgets.sdc]
}
if {[info exists ::SIGNOFF_ROLE]} {
    set role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
} else {
    set role ""
}
set delays {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    if {$name eq "clk"} {
        continue
    }
    set group [regsub {\[\d+\]$} $name {}]
    foreach side {max min} {
        if {$side eq "min"} {
            set delay 0
        } elseif {$name eq "seq_clk_en"} {
            set delay 150
        } else {
            set delay $half
        }
        foreach {line_mode line_role line_group line_side value} $measured {
            if {$line_mode eq $mode && $line_role eq $role && $line_group eq $group && $line_side eq $side} {
                set delay $value
            }
        }
        dict lappend delays [list [get_property $port direction] $side $delay] $port
    }
}
dict for {key ports} $delays {
    lassign $key direction side delay
    if {$direction eq "input"} {
        set_input_delay {*}$outside -$side $delay $ports
    } else {
        set_output_delay {*}$outside -$side $delay $ports
    }
}
