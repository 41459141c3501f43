# -----------------------------------------------------------------------------
# abstract_outputs.tcl  clock-to-output arcs of the abstract on the parasitics
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(OUTPUTS_ODB)
read_spef $::env(OUTPUTS_SPEF)
read_sdc $::env(OUTPUTS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# Output arcs of the abstract
# write_timing_model looks each arc up with the port's own wire taken as a
# lumped capacitance (the pin's capacitance). Each table is timed again here
# with the wire's resistance, at the external loads of its index, and indexed
# by the pin's capacitance plus that load.
set in [open $::env(OUTPUTS_LIB_IN)]
set lines [split [read $in] "\n"]
close $in
set pins {}
set pin ""
foreach line $lines {
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set direction ""
    continue
  }
  regexp {^\s*direction\s*:\s*(\w+)} $line -> direction
  if {$pin ne "" && $direction eq "output" && [regexp {^\s*capacitance\s*:\s*([-\d.eE]+)} $line -> cap]} {
    dict set pins $pin cap $cap
  }
  if {[regexp {^\s*timing\(\)} $line]} { set type "" }
  regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock
  regexp {timing_type\s*:\s*(\w+)} $line -> type
  if {$pin ne "" && $direction eq "output" && [regexp {^\s*cell_(rise|fall)\(} $line]} {
    if {$type ne "rising_edge"} {
      puts "OUTPUTS FAIL  $pin: delay arc of type $type not handled"
      exit 1
    }
    dict set pins $pin clock $clock
  }
  if {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers] && $pin ne "" && $direction eq "output"} {
    set index [lmap value [split $numbers ,] { string trim $value }]
    if {[dict exists $pins $pin loads] && [dict get $pins $pin loads] ne $index} {
      puts "OUTPUTS FAIL  $pin: load index differs between its tables"
      exit 1
    }
    if {[info exists size] && [llength $index] != $size} {
      puts "OUTPUTS FAIL  $pin: load index of [llength $index] entries"
      exit 1
    }
    set size [llength $index]
    dict set pins $pin loads $index
  }
}
dict for {pin fields} $pins {
  if {![dict exists $fields clock]} { dict unset pins $pin }
}
if {![dict size $pins] || ![info exists size]} {
  puts "OUTPUTS FAIL  no clock-to-output arc in $::env(OUTPUTS_LIB_IN)"
  exit 1
}

# Latest or earliest arrival at a port from a rising edge of its clock
proc port_arrival {name clock edge side} {
  set pin [sta::get_port_pin [get_ports $name]]
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> launch] || $launch ne $clock} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
  }
  $paths finish
  return $found
}

# Arrival at every entry of the load index
for {set position 0} {$position < $size} {incr position} {
  dict for {pin fields} $pins {
    set total [lindex [dict get $fields loads] $position]
    set_load -pin_load $total [get_ports $pin]
  }
  # A load set after the parasitics is timed wrongly until they are read again
  read_spef $::env(OUTPUTS_SPEF)
  sta::worst_slack_cmd max
  dict for {pin fields} $pins {
    foreach edge {rise fall} {
      foreach side {max min} {
        set time [port_arrival $pin [dict get $fields clock] $edge $side]
        if {$time eq ""} {
          puts "OUTPUTS FAIL  no $edge $side arrival at $pin from [dict get $fields clock]"
          exit 1
        }
        dict set arrivals $pin $side $edge $position $time
      }
    }
  }
}

# Written table at a total load, for the report
proc written_at {loads values total} {
  set last [expr {[llength $loads] - 2}]
  for {set i 0} {$i < $last && $total > [lindex $loads [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $loads $i [expr {$i + 1}]] x1 x2
  lassign [lrange $values $i [expr {$i + 1}]] y1 y2
  return [expr {$y1 + ($total - $x1) * ($y2 - $y1) / ($x2 - $x1)}]
}

# One arc of an output from its written timing group
proc arc {group pin side} {
  global pins arrivals report
  set loads [dict get $pins $pin loads]
  set totals [lmap load $loads { expr {$load + [dict get $pins $pin cap]} }]
  set pending ""
  set result {}
  foreach line $group {
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set pending $edge
    } elseif {$pending ne "" && [regexp {^(\s*index_1\(")[^"]*("\);.*)$} $line -> head tail]} {
      set line "$head[join [lmap total $totals { format %.5f $total }] {, }]$tail"
    } elseif {$pending ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      set timed [lmap position [lsort -integer [dict keys [dict get $arrivals $pin $side $pending]]] {
        dict get $arrivals $pin $side $pending $position }]
      set written [written_at $loads [split $numbers ,] [lindex $totals 1]]
      puts $report [format "%-24s %-5s %-5s %-4s %9.4f %9.4f %8.4f" $pin [dict get $pins $pin clock] $pending $side \
        $written [lindex $timed 1] [expr {[lindex $timed 1] - $written}]]
      set line "$head[join [lmap value $timed { format %.5f $value }] ,]$tail"
      set pending ""
    }
    lappend result $line
  }
  return $result
}

# Late and early views
# A timing group holds one arc per edge, and a hold check at the chip takes
# that same arc, so one library cannot give setup the latest path and hold
# the earliest. The early view is a second library with the earliest paths,
# read by the chip with read_liberty -min.
set report [open [file rootname $::env(OUTPUTS_LIB_IN)]_outputs.rpt w]
puts $report [format "%-24s %-5s %-5s %-4s %9s %9s %8s" pin clock edge side written timed change]
foreach {side target} [list max $::env(OUTPUTS_LIB_OUT) min $::env(OUTPUTS_MIN_LIB_OUT)] {
  set out [open $target w]
  set pin ""
  set group {}
  set depth 0
  set count 0
  foreach line $lines {
    if {$side eq "min" && [regexp {^library\s*\(\s*"?(\w+)"?\s*\)(.*)$} $line -> name rest]} {
      set line "library (${name}_min)$rest"
    }
    if {[regexp {^\s*bus\(} $line]} { set pin "" }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[llength $group] || ([dict exists $pins $pin] && [regexp {^\s*timing\(\)} $line])} {
      lappend group $line
      incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
      if {$depth == 0} {
        puts $out [join [arc $group $pin $side] "\n"]
        set group {}
        incr count
      }
      continue
    }
    puts $out $line
  }
  close $out
  if {$count != [dict size $pins]} {
    puts "OUTPUTS FAIL  $count timing groups replaced for [dict size $pins] outputs in $target"
    exit 1
  }
}
close $report
puts "OUTPUTS written: $::env(OUTPUTS_LIB_OUT) (latest paths) and $::env(OUTPUTS_MIN_LIB_OUT) (earliest paths), [dict size $pins] outputs"
