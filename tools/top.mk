# laypnr settings of the top's flow, added to each of its steps
# laypnr buffers nets over hardened blocks against crosstalk, which no limit asks for: at the
# top that took 8,000 buffers in global routing and left overflow. top_parts.tcl turns it off
# in the database from the floorplan on.
TOP_TOOL_SETTINGS = PRE_FLOORPLAN_TCL=$(PROJECT_ROOT)/tools/top_parts.tcl \
    TOOL_REPAIR_TCL=$(PROJECT_ROOT)/tools/repair_hold.tcl
