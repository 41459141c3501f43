# -----------------------------------------------------------------------------
# route_fill.tcl  filler cells ahead of detailed routing
# -----------------------------------------------------------------------------

# Plain fill cells go in before the router, so that it routes around them.
# Decap cells are left out because they break Metal1 spacing (M1.b).
filler_placement $::env(FILL_CELLS)
check_placement
