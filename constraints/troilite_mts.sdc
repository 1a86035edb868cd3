# troilite_mts constraints, in ps and fF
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

proc ports_named {patterns direction} {
    set found {}
    foreach port [expr {$direction eq "in" ? [all_inputs] : [all_outputs]}] {
        foreach pattern $patterns {
            if {[string match $pattern [get_name $port]]} {
                lappend found $port
                break
            }
        }
    }
    return $found
}

# Clocks
set clk_period [expr {$mode eq "shift" ? 10000.0 : 888.8}]
set pclk_period 10000.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$built} {
    set_propagated_clock [all_clocks]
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
set_load 4.0 [ports_named {bf_* apb_*} out]
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The reorder SRAM has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port budgets
# In shift clk runs at 100 MHz, and its ports get half of that period. pclk runs at 100 MHz
# in every mode, so APB keeps its 4 ns a side, which leaves the combinational read from
# apb_addr to apb_rdata its 2 ns.
if {$mode eq "shift"} {
    set stream_budget 5000.0
    set link_budget 5000.0
} else {
    set stream_budget 355.0
    set link_budget 445.0
}
set apb_budget 4000.0

# Inputs in the flow's own mode
# Flat timing takes the ports' reference from the mean clock arrival over every register of
# the hierarchy, which lies up to about 20 ps from the mean over the top's own registers
# (earlier at both corners in both revisions). The flow times the inputs against a
# reference moved 20 ps each way, so that they meet setup and hold in both analyses. The
# sign-off modes keep the budgets as they are.
set input_pad [expr {$mode eq "flow" ? 20.0 : 0.0}]

# Sample streams and firing strobe on clk
set clk_outside [at_mean_arrival clk]
set streams [ports_named {smp?_valid smp?_chan* smp?_data* fire} in]
set_input_delay {*}$clk_outside -max [expr {$stream_budget + $input_pad}] $streams
set_input_delay {*}$clk_outside -min [expr {-$input_pad}] $streams
set_output_delay {*}$clk_outside -max $stream_budget [ports_named {smp?_ready} out]
set_output_delay {*}$clk_outside -min 0 [ports_named {smp?_ready} out]

# Beamformer link on clk
set_input_delay {*}$clk_outside -max [expr {$link_budget + $input_pad}] [get_ports bf_ready]
set_input_delay {*}$clk_outside -min [expr {-$input_pad}] [get_ports bf_ready]
set_output_delay {*}$clk_outside -max $link_budget [ports_named {bf_*} out]
set_output_delay {*}$clk_outside -min 0 [ports_named {bf_*} out]

# Scan on clk: chains 0 to 18, with half the period outside
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max [expr {$clk_period / 2.0}] [concat [get_ports scan_en] $clk_scan_in]
set_input_delay {*}$clk_outside -min [expr {-$input_pad}] [concat [get_ports scan_en] $clk_scan_in]
set_output_delay {*}$clk_outside -max [expr {$clk_period / 2.0}] $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

# APB on pclk
set pclk_outside [at_mean_arrival pclk]
set_input_delay {*}$pclk_outside -max $apb_budget [ports_named {apb_*} in]
set_input_delay {*}$pclk_outside -min 0 [ports_named {apb_*} in]
set_output_delay {*}$pclk_outside -max $apb_budget [ports_named {apb_*} out]
set_output_delay {*}$pclk_outside -min 0 [ports_named {apb_*} out]

# Scan on pclk: chain 19
set_input_delay {*}$pclk_outside -max [expr {$pclk_period / 2.0}] [get_ports {scan_in[19]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$pclk_outside -max [expr {$pclk_period / 2.0}] [get_ports {scan_out[19]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[19]}]

# Scan ports outside shift
# Outside shift, scan_in reaches only the scan inputs of flops whose scan enable is low,
# and scan_out carries nothing that the interface defines. The sign-off equivalence check
# proves the netlist with scan_en at 0 equal to the RTL, which never reads scan_in, so
# these setup paths are false. Their hold checks stay.
if {$mode ne "shift"} {
    set_false_path -setup -from [ports_named {scan_in*} in]
    set_false_path -setup -to [ports_named {scan_out*} out]
}

# Scan enable in the flow's own mode
# The flow leaves scan_en free so that shift paths get hold repair. It moves only in
# shift, where both clocks run at 100 MHz, so its paths get half the shift period here,
# as in the shift mode, instead of half the func period. The sign-off modes hold it by
# case analysis in func and time it at 100 MHz in shift.
if {$mode eq "flow"} {
    set_max_delay 5000 -from [get_ports scan_en]
}

# Resets
# rst_n and preset_n are asserted asynchronously (rst_n also drops the readies at once)
# and released through the reset synchronizers. Their paths are bounded to one clk
# period and have no hold check.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_n preset_n}]
set_false_path -hold -from [get_ports {rst_n preset_n}]

# Clock-domain crossings
# Configuration and commands cross from pclk to clk, and status from clk to pclk, as
# snapshots held stable under a four-phase handshake whose request and acknowledge pass
# synchronizers. The data is bounded to one clk period and has no hold check.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
