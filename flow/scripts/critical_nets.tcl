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

# Nets whose driver has setup slack under the bound
# Every net of every path under the bound is taken, not only those of the
# worst paths to each endpoint. An endpoint with many near-equal paths (a
# wide compare) otherwise leaves most of its nets, and their hold buffers,
# to filler at the minimum spacing.
set bound $::env(CRITICAL_SLACK)
set nets [dict create]
set drivers 0
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack >= $bound} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  incr drivers
  dict set nets [get_full_name $net] 1
}

# Input ports, whose nets carry the port's name
foreach port [get_ports -filter "direction == input" *] {
  set slack [get_property $port slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack >= $bound} continue
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq "" || $net eq "NULL"} continue
  if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  incr drivers
  dict set nets [get_full_name $net] 1
}

if {![dict size $nets]} {
  puts "CRITICAL NETS FAIL  no driver with setup slack under $bound ns"
  exit 1
}

set out [open $::env(CRITICAL_OUT) w]
puts $out [join [dict keys $nets] "\n"]
close $out
puts "critical nets: [dict size $nets] nets from $drivers drivers with setup slack under $bound ns"
