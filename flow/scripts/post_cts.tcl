# -----------------------------------------------------------------------------
# post_cts.tcl  constraints on the built tree, then timing repair
# -----------------------------------------------------------------------------

# Leaf buffers sized to their load
# This comes before the SDC is read again, whose port budgets follow the
# clock arrivals of the finished tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/size_clock_leaves.tcl
detailed_placement

# Port delays
# The SDC measures the mean clock arrival once the tree exists, so it is read
# again here. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
source $::env(TOE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold, at both corners
# Setup is repaired with a margin because it reads worse at global route, and
# again after hold repair and legalization, which cost up to 0.4 ns.
repair_timing_helper -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement

# Leaves over the limit after repair
# Repair and legalization come after the leaves were sized, and on the
# release 1.1 placement four sinks of gated trees then read up to 0.127 ns
# against 0.12. Such leaves, and regrouping buffers, are sized again.
estimate_parasitics -placement
set resized 0
foreach inst $regrouped {
  lappend leaves [list $inst [[$inst findITerm X] getNet]]
}
foreach leaf $leaves {
  lassign $leaf inst net
  if {[toe_sink_slew $net] <= $slew_limit} continue
  toe_size_leaf $inst $net $sizes $slew_limit
  incr resized
}
puts "leaf and regrouping buffers over $slew_limit ns after repair, sized again: $resized"
detailed_placement
check_placement -verbose

# Result
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
