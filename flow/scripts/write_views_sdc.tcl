# -----------------------------------------------------------------------------
# write_views_sdc.tcl  constraints for the timing abstract of one corner
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Ports with a driving cell
set in [open $::env(HANDOFF_SDC)]
set lines [split [read $in] "\n"]
close $in
set driven {}
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]*)\}\]} $line -> name]} {
    lappend driven $name
  }
}
if {![llength $driven]} {
  puts "VIEWS SDC FAIL  no set_driving_cell in $::env(HANDOFF_SDC)"
  exit 1
}

# Driving cells replaced by the transition each gives at its port
# write_timing_model would count a driving cell into every arc of its port,
# while a plain transition only sets the slew the arcs are taken at. The
# clock ports keep theirs, which is taken out of the arcs again once the
# views are written.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set clock_ports [lsort -unique $clock_ports]
set out [open $::env(VIEWS_SDC) w]
puts $out "# [file tail $::env(HANDOFF_SDC)] at the $::env(CORNERS) corner, each driving cell but those of the clock ports replaced by its transition"
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]*)\}\]} $line -> name] && $name ni $clock_ports} continue
  puts $out $line
}
foreach name $driven {
  if {$name in $clock_ports} continue
  set port [get_ports $name]
  if {[llength $port] != 1} {
    puts "VIEWS SDC FAIL  port $name not found"
    exit 1
  }
  foreach edge {rise fall} {
    set slew [get_property $port slew_max_$edge]
    if {![string is double -strict $slew] || $slew <= 0} {
      puts "VIEWS SDC FAIL  no $edge slew at $name"
      exit 1
    }
    puts $out [format "set_input_transition -%s %.4f \[get_ports {%s}\]" $edge $slew $name]
  }
}
close $out
puts "VIEWS SDC written: $::env(VIEWS_SDC) ([expr {[llength $driven] - [llength $clock_ports]}] port transitions, driving cells on [join $clock_ports {, }], $::env(CORNERS))"
