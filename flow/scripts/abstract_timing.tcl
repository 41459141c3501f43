# -----------------------------------------------------------------------------
# abstract_timing.tcl  port slack and clock insertion, flat or abstract
# -----------------------------------------------------------------------------

# Design
foreach lib $::env(ABSTRACT_LIBS) { read_liberty $lib }
foreach lib $::env(ABSTRACT_MIN_LIBS) { read_liberty -min $lib }
read_verilog $::env(ABSTRACT_NETLIST)
link_design toe
if {$::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
}
read_sdc $::env(ABSTRACT_SDC)

# Port groups, each reported as its worst setup and hold slack
set groups {
  axi_in   {axi_* input}
  axi_out  {axi_* output}
  phy_in   {phy_* input}
  phy_out  {phy_* output}
  apb_in   {apb_* input}
  apb_out  {apb_* output}
  irq      {irq output}
  scan_out {scan_out* output}
}

proc worst_slack {ports direction side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
}

foreach {group selection} $groups {
  lassign $selection pattern direction
  set ports [get_ports $pattern -filter "direction == $direction"]
  if {![llength $ports]} {
    puts "ABSTRACT ERROR no port matches $pattern ($direction)"
    exit 1
  }
  puts "SLACK $group [worst_slack $ports $direction max] [worst_slack $ports $direction min]"
}

# Rising arrival of a clock at a pin, early or late
proc clock_arrival {pin clock side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)} [$path tag] -> path_clock]} continue
    if {$path_clock ne $clock} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} { set found $time }
  }
  $paths finish
  return $found
}

# Flat only: insertion over every register clock pin, and the arrival at
# each reference pin of the port budgets
if {$::env(ABSTRACT_SPEF) ne ""} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach clock {clk pclk} {
    set early ""
    set late ""
    foreach pin [all_registers -clock_pins -clock $clock] {
      set min [clock_arrival $pin $clock min]
      set max [clock_arrival $pin $clock max]
      if {$min ne "" && ($early eq "" || $min < $early)} { set early $min }
      if {$max ne "" && ($late eq "" || $max > $late)} { set late $max }
    }
    if {$early eq "" || $late eq ""} {
      puts "ABSTRACT ERROR no arrival of $clock at its registers"
      exit 1
    }
    puts [format "INSERTION %s %.4f %.4f" $clock [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
  }
  set sdc [open $::env(ABSTRACT_SDC)]
  set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} [read $sdc]]]
  close $sdc
  foreach reference $references {
    regexp {\{([^\}]*)\}} $reference -> name
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      puts "ABSTRACT ERROR reference pin $name not found"
      exit 1
    }
    set early ""
    set late ""
    foreach candidate {clk pclk} {
      set min [clock_arrival $pin $candidate min]
      if {$min ne ""} {
        set early $min
        set late [clock_arrival $pin $candidate max]
      }
    }
    if {$early eq ""} {
      puts "ABSTRACT ERROR no clock arrival at $name"
      exit 1
    }
    puts [format "REFERENCE %s %.4f %.4f" $name [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
  }
}
# Insertion without derating, as the chip times it
# Both sides count from the input of the clock port's driving cell. Flat
# timing drives the pin's wire with it. The abstract drives the pin's
# capacitance, and the check adds the view's clock tree path.
unset_timing_derate
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach clock {clk pclk} {
  if {$::env(ABSTRACT_SPEF) ne ""} {
    set early ""
    set late ""
    foreach pin [all_registers -clock_pins -clock $clock] {
      set min [clock_arrival $pin $clock min]
      set max [clock_arrival $pin $clock max]
      if {$min ne "" && ($early eq "" || $min < $early)} { set early $min }
      if {$max ne "" && ($late eq "" || $max > $late)} { set late $max }
    }
    puts [format "NOMINAL %s %.4f %.4f" $clock [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
  } else {
    set pin [get_pins u_toe/$clock]
    if {[llength $pin] != 1} {
      puts "ABSTRACT ERROR no pin u_toe/$clock"
      exit 1
    }
    set early [clock_arrival $pin $clock min]
    set late [clock_arrival $pin $clock max]
    if {$early eq "" || $late eq ""} {
      puts "ABSTRACT ERROR no arrival of $clock at u_toe/$clock"
      exit 1
    }
    puts [format "PIN %s %.4f %.4f" $clock [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
  }
}
puts "ABSTRACT DONE"
