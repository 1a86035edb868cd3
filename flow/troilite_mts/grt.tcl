# Global-route capacity
# Every 256-bit read bus runs along the strip to the link between the second and third
# reorder SRAMs, so two buses cross the second SRAM, where only M6 is free for horizontal
# wires. There the horizontal layers run fuller than the platform's 25% reserve allows
# while the router still reports free tracks, so global routing keeps a smaller reserve on
# them, and none on M6, whose straps are blockages of their own. The placer keeps the 25%
# set with the floorplan.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0

# Settings of the repair that belong to the tools
if {[info exists ::env(TOOL_REPAIR_TCL)]} {
    source $::env(TOOL_REPAIR_TCL)
}
