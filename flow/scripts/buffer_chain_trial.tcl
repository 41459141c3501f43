# -----------------------------------------------------------------------------
# buffer_chain_trial.tcl  slack before and after removing buffer chains
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIAL_ODB) $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]

# read_db does not restore the router's routes, which the parasitics need, so
# the router runs again with the layer adjustments stored in the database
global_route
estimate_parasitics -global_routing

puts "before removal"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set cells_before [llength [[ord::get_db_block] getInsts]]

# Paths through the buffer that drives each chain's loads
set ::env(BUFFER_CHAIN_REMOVE) 0
source $::env(FLOW_SCRIPTS)/remove_buffer_chains.tcl
set chain_ends {}
foreach chain $chains { lappend chain_ends [lindex $chain end] }
foreach name $chain_ends {
  report_checks -path_delay max -through [get_pins $name/X] -format end -digits 3
  report_checks -path_delay min -through [get_pins $name/X] -format end -digits 3
}

set ::env(BUFFER_CHAIN_REMOVE) 1
source $::env(FLOW_SCRIPTS)/remove_buffer_chains.tcl
estimate_parasitics -global_routing

puts "after removal"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach name $chain_ends {
  report_checks -path_delay max -through [get_pins $name/X] -format end -digits 3
  report_checks -path_delay min -through [get_pins $name/X] -format end -digits 3
}
puts "instances [expr {$cells_before - [llength [[ord::get_db_block] getInsts]]}] fewer"
check_placement
