# -----------------------------------------------------------------------------
# abstract_clock.tcl  clock pin driver taken out of the abstract's arcs
# -----------------------------------------------------------------------------

foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }

# Clock ports and their driving cells
set in [open $::env(CLOCK_SDC)]
set lines [split [read $in] "\n"]
close $in
set clocks {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{([^\}]*)\}\]} $line -> name]} { lappend clocks $name }
}
set drivers {}
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]*)\}\]} $line -> name]} {
    if {$name ni $clocks} {
      puts "CLOCK FAIL  driving cell on $name, which is not a clock port"
      exit 1
    }
    lappend drivers $line
  }
}
if {![llength $clocks] || [llength $drivers] != [llength $clocks]} {
  puts "CLOCK FAIL  [llength $clocks] clock ports and [llength $drivers] driving cells in $::env(CLOCK_SDC)"
  exit 1
}

# The late view alone, with its clock pins driven as at the chip
# write_timing_model was run with these driving cells, so every arc of a
# clock counts the cell into the pin's wire. The chip's timer adds its own
# driver into the pin's capacitance, and that delay is taken out of the arcs
# here so that it is not counted twice.
read_liberty $::env(CLOCK_LATE_IN)
set top [file rootname $::env(CLOCK_LATE_IN)]_clock_pins.v
set out [open $top w]
puts $out "module clock_pins ([join $clocks {, }]);"
puts $out "  input [join $clocks {, }];"
puts $out "  toe u_toe ([join [lmap clock $clocks { string cat .$clock ($clock) }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $top
link_design clock_pins
set edges {rise 0 fall 5}
foreach clock $clocks { create_clock -name $clock -period 10 -waveform [dict values $edges] [get_ports $clock] }
foreach line $drivers { eval $line }
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
foreach clock $clocks {
  foreach edge {rise fall} {
    set delay [expr {[get_property [get_pins u_toe/$clock] arrival_max_$edge] - [dict get $edges $edge]}]
    if {![string is double -strict $delay] || $delay <= 0} {
      puts "CLOCK FAIL  no $edge arrival at u_toe/$clock"
      exit 1
    }
    dict set driver $clock $edge $delay
  }
  puts [format "CLOCK %s driver delay rise %.4f fall %.4f ns" $clock [dict get $driver $clock rise] [dict get $driver $clock fall]]
}

# Arcs of each view shifted by the driver delay
# A clock arriving later by that delay makes each delay arc and hold check
# smaller and each setup check larger by it.
proc shift {source target} {
  global driver
  set in [open $source]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $target w]
  set pin ""
  set count 0
  set clock ""
  set type ""
  set table ""
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
      set clock ""
      set type ""
      set table ""
    }
    regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock
    regexp {timing_type\s*:\s*(\w+)} $line -> type
    if {[string match *_clock_tree_path $type]} { set clock $pin }
    if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table]} {
      puts $out $line
      continue
    }
    if {$table ne "" && [dict exists $driver $clock] && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      switch -glob -- "$type $table" {
        "*_transition" { set sign 0 }
        "rising_edge cell_*" - "hold_rising *" { set sign -1 }
        "setup_rising *" { set sign 1 }
        "*_clock_tree_path cell_*" { set sign -1 }
        default {
          puts "CLOCK FAIL  $pin: $type $table not handled"
          exit 1
        }
      }
      set edge [expr {[string match *clock_tree_path $type] && $table eq "cell_fall" ? "fall" : "rise"}]
      set delay [expr {$sign * [dict get $driver $clock $edge]}]
      if {$sign != 0} {
        set line "$head[join [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $delay}] }] ,]$tail"
        incr count
      }
      set table ""
    }
    puts $out $line
  }
  close $out
  return $count
}

foreach {source target} [list $::env(CLOCK_LATE_IN) $::env(CLOCK_LATE_OUT) $::env(CLOCK_EARLY_IN) $::env(CLOCK_EARLY_OUT)] {
  set count [shift $source $target]
  if {!$count} {
    puts "CLOCK FAIL  no clock arc in $source"
    exit 1
  }
  puts "CLOCK written: $target ($count tables)"
}
