# -----------------------------------------------------------------------------
# late_source.sdc  clk source latency past the insertion limit
# -----------------------------------------------------------------------------

# Adds 3 ns ahead of the tree, so every sink misses the 2.7 ns limit and the
# clock report must fail.
set_clock_latency -source 3.0 [get_clocks clk]
