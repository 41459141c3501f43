# -----------------------------------------------------------------------------
# read_mode_sdc.tcl  constraints of one mode on the built tree
# -----------------------------------------------------------------------------

proc read_mode_sdc {mode} {
  set ::clock_tree_built 1
  set list_file [open [file join $::env(TOE_PROJECT_ROOT) constraints $mode.list]]
  foreach sdc [split [string trim [read $list_file]] "\n"] {
    read_sdc [file join $::env(TOE_PROJECT_ROOT) $sdc]
  }
  close $list_file
  set_propagated_clock [all_clocks]
}
