# Global-route capacity
# The SRAMs' read buses meet the bank select, and the shared write bus runs to all eight,
# at the channel mouths, where the vertical layers over the SRAMs' top edge run fuller
# than the platform's 25% reserve allows while the router still reports free tracks. The
# placer keeps the 25% set with the floorplan; only global routing takes these reserves.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.18
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.10
