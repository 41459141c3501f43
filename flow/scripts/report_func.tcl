# -----------------------------------------------------------------------------
# report_func.tcl  placed timing in the sign-off modes
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)

set list_file [open [file join $::env(TOE_PROJECT_ROOT) constraints $::env(REPORT_MODE).list]]
foreach sdc [split [string trim [read $list_file]] "\n"] {
  read_sdc [file join $::env(TOE_PROJECT_ROOT) $sdc]
}
close $list_file
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Slack over both corners, setup binding at slow and hold at fast
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_design_area

# Cells and area without macros
set cells 0
set buffers 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  incr cells
  if {[string match sg13g2_buf_* [$master getName]]} { incr buffers }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
puts [format "cells %d, of which buffers %d, cell area %.0f um2" $cells $buffers $area]
