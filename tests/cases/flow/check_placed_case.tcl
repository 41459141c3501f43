# -----------------------------------------------------------------------------
# check_placed_case.tcl  check_placed.tcl on a spoiled placement
# -----------------------------------------------------------------------------

# The case passes when check_placed.tcl rejects the spoiled design.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set list_file [open $::env(CASE_SDC_LIST)]
foreach sdc [split [string trim [read $list_file]] "\n"] {
  read_sdc [file join $::env(TOE_PROJECT_ROOT) $sdc]
}
close $list_file
set ::env(SDC_LIST) $::env(CASE_SDC_LIST)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

if {[info exists ::env(CASE_PATCH)] && $::env(CASE_PATCH) ne ""} {
  source $::env(CASE_PATCH)
}

if {[catch {source $::env(FLOW_SCRIPTS)/check_placed.tcl} message]} {
  puts "CASE CAUGHT: $message"
  exit 0
}
puts "CASE MISSED: check_placed.tcl accepted the spoiled design"
exit 1
