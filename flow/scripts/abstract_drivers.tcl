# -----------------------------------------------------------------------------
# abstract_drivers.tcl  port driving cells taken out of the abstract's arcs
# -----------------------------------------------------------------------------

foreach lib $::env(DRIVERS_LIBS) { read_liberty $lib }

# Clocks, driving cells and derates of the views' constraints
set in [open $::env(DRIVERS_SDC)]
set lines [split [read $in] "\n"]
close $in
set clocks {}
set drivers {}
set derates {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{([^\}]*)\}\]} $line -> name]} { lappend clocks $name }
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]*)\}\]} $line -> name]} { dict set drivers $name $line }
  if {[regexp {^set_timing_derate } $line]} { lappend derates $line }
}
if {![llength $clocks]} {
  puts "DRIVERS FAIL  no clock in $::env(DRIVERS_SDC)"
  exit 1
}
foreach clock $clocks {
  if {![dict exists $drivers $clock]} {
    puts "DRIVERS FAIL  no driving cell on clock port $clock in $::env(DRIVERS_SDC)"
    exit 1
  }
}

# The late view alone, with its inputs driven as at the chip
# write_timing_model was run with these driving cells, so every arc of a port
# counts its cell into the port's wire. The chip's timer adds its own driver
# into the pin's capacitance, and that delay is taken out of the arcs here so
# that it is not counted twice.
read_liberty $::env(DRIVERS_LATE_IN)
set names {}
set declarations {}
set ports [[get_lib_cells */toe] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[sta::liberty_port_direction $port] ne "input"} continue
  set range ""
  if {[$port is_bus]} {
    set members [$port member_iterator]
    set bits {}
    while {[$members has_next]} { lappend bits [get_name [$members next]] }
    $members finish
    regexp {\[(\d+)\]$} [lindex $bits 0] -> first
    regexp {\[(\d+)\]$} [lindex $bits end] -> last
    set range "\[$first:$last\] "
  }
  lappend names [get_name $port]
  lappend declarations "  input $range[get_name $port];"
}
$ports finish
set top [file rootname $::env(DRIVERS_LATE_IN)]_driven_pins.v
set out [open $top w]
puts $out "module driven_pins ([join $names {, }]);"
puts $out [join $declarations "\n"]
puts $out "  toe u_toe ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $top
link_design driven_pins

set edges {rise 0 fall 5}
foreach clock $clocks { create_clock -name $clock -period 10 -waveform [dict values $edges] [get_ports $clock] }
set_propagated_clock [all_clocks]
dict for {name line} $drivers {
  eval $line
  if {$name ni $clocks} { set_input_delay 0 -clock [lindex $clocks 0] [get_ports $name] }
}

# Driver delay at each pin, from the clock edge or the input delay
# An input without arcs has no capacitance in the view, and its driver then
# reads no delay.
proc driver_delays {} {
  global drivers clocks edges
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set delays {}
  foreach name [dict keys $drivers] {
    foreach edge {rise fall} {
      set offset [expr {$name in $clocks ? [dict get $edges $edge] : 0}]
      foreach side {min max} {
        set delay [expr {[get_property [get_pins u_toe/$name] arrival_${side}_$edge] - $offset}]
        if {![string is double -strict $delay] || $delay < 0} {
          puts "DRIVERS FAIL  no $edge $side arrival at u_toe/$name"
          exit 1
        }
        dict set delays $name $edge $side $delay
      }
    }
  }
  return $delays
}

# Nominal, early and late delays
# The chip derates its drivers and the delay arcs as cells, so the arcs take
# the nominal delay. Input checks hold the block's derating already and take
# the data driver's delay derated on their own side. The clock driver's delay
# is taken out nominal, which leaves 5% of it in each check (7 ps at slow):
# derated, it made hold up to 4 ps optimistic against flat timing of toe.v,
# which lacks the antenna diodes that the views count.
set nominal [driver_delays]
foreach line $derates { eval $line }
set derated [driver_delays]
set report [open [file rootname $::env(DRIVERS_LATE_IN)]_drivers.rpt w]
puts $report [format "%-24s %-5s %9s %9s %9s" pin edge nominal early late]
foreach name [dict keys $drivers] {
  foreach edge {rise fall} {
    dict set driver $name $edge nominal [dict get $nominal $name $edge max]
    dict set driver $name $edge early [dict get $derated $name $edge min]
    dict set driver $name $edge late [dict get $derated $name $edge max]
    puts $report [format "%-24s %-5s %9.4f %9.4f %9.4f" $name $edge {*}[dict values [dict get $driver $name $edge]]]
  }
}
close $report
foreach clock $clocks {
  puts [format "DRIVERS %s rise nominal %.4f early %.4f late %.4f ns" $clock {*}[dict values [dict get $driver $clock rise]]]
}

proc delay {name edge side} {
  global driver
  if {![dict exists $driver $name]} { return 0 }
  return [dict get $driver $name $edge $side]
}

# Arcs of each view shifted by the driver delays
# A clock arriving later makes each delay arc and hold check smaller and each
# setup check larger. Data arriving later does the opposite to the checks.
proc shift {source target} {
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
    if {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
      switch -glob -- "$type $table" {
        "*_transition" { set change 0 }
        "rising_edge cell_*" { set change [expr {-[delay $clock rise nominal]}] }
        "*_clock_tree_path cell_*" { set change [expr {-[delay $clock $edge nominal]}] }
        "setup_rising *" { set change [expr {[delay $clock rise nominal] - [delay $pin $edge late]}] }
        "hold_rising *" { set change [expr {[delay $pin $edge early] - [delay $clock rise nominal]}] }
        default {
          puts "DRIVERS FAIL  $pin: $type $table not handled"
          exit 1
        }
      }
      if {$change != 0} {
        set line "$head[join [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $change}] }] ,]$tail"
        incr count
      }
      set table ""
    }
    puts $out $line
  }
  close $out
  return $count
}

foreach {source target} [list $::env(DRIVERS_LATE_IN) $::env(DRIVERS_LATE_OUT) $::env(DRIVERS_EARLY_IN) $::env(DRIVERS_EARLY_OUT)] {
  set count [shift $source $target]
  if {!$count} {
    puts "DRIVERS FAIL  no arc shifted in $source"
    exit 1
  }
  puts "DRIVERS written: $target ($count tables)"
}
