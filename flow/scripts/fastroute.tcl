# -----------------------------------------------------------------------------
# fastroute.tcl  routing layers and capacity for placement
# -----------------------------------------------------------------------------

# Clock nets route on Metal4 and Metal5, above the cell pins' layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)

# A flat reduction keeps the routability-driven placer from inflating cells.
# The per-layer figures for the router itself follow before global routing.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
