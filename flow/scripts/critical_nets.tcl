# -----------------------------------------------------------------------------
# critical_nets.tcl  nets of setup paths near the limit
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)

set spef $::env(CRITICAL_SPEF)
if {![file readable $spef] || [file size $spef] == 0} {
  puts "CRITICAL NETS FAIL  no readable SPEF '$spef'"
  exit 1
}

# Parasitics, the functional mode's constraints, parasitics again
# The SDC's port budgets count from the mean clock arrival, which needs the
# parasitics, and the port loads count once the SPEF is read after them.
read_spef $spef
set ::clock_tree_built 1
set list_file [open [file join $::env(TOE_PROJECT_ROOT) constraints func.list]]
foreach sdc [split [string trim [read $list_file]] "\n"] {
  read_sdc [file join $::env(TOE_PROJECT_ROOT) $sdc]
}
close $list_file
set_propagated_clock [all_clocks]
read_spef $spef

# Nets of the three worst paths to every endpoint under the slack bound
set bound $::env(CRITICAL_SLACK)
set nets [dict create]
set ends 0
foreach path_end [find_timing_paths -path_delay max -slack_max $bound -group_path_count 1000000 \
                    -endpoint_path_count 3] {
  incr ends
  foreach point [get_property $path_end points] {
    # A port's own pin gives no net object here
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ne "" && $net ne "NULL"} { dict set nets [get_full_name $net] 1 }
  }
}

set out [open $::env(CRITICAL_OUT) w]
puts $out [join [dict keys $nets] "\n"]
close $out
puts "critical nets: [dict size $nets] nets on $ends paths with setup slack under $bound ns"
