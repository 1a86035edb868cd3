# laypnr's hold repair also pads ends that already meet the hold margin, which at the top
# put over a thousand buffers on ends with slack to spare. -hold_missed_only keeps the
# repair to the ends below the margin. Sourced by the top's clock tree and global route
# hooks through TOOL_REPAIR_TCL.
if {[info commands ::repair_timing_helper_stock] eq ""} {
    rename ::repair_timing_helper ::repair_timing_helper_stock
    proc ::repair_timing_helper {args} {
        ::repair_timing_helper_stock {*}$args -hold_missed_only
    }
}
