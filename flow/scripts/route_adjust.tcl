# -----------------------------------------------------------------------------
# route_adjust.tcl  per-layer capacity for global routing
# -----------------------------------------------------------------------------

# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
