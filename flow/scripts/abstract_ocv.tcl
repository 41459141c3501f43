# -----------------------------------------------------------------------------
# abstract_ocv.tcl  on-chip variation into the abstract's input checks
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(OCV_ODB)
read_spef $::env(OCV_SPEF)

# Session of the abstract, with plain input delays
# write_timing_model takes its checks from the ideal clock edge, so the
# reference pins are dropped here to keep their derated arrival out of the
# difference below.
set in [open $::env(OCV_SDC)]
set text [read $in]
close $in
regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text
set plain [file rootname $::env(OCV_LIB_IN)]_plain.sdc
set out [open $plain w]
puts -nonewline $out $text
close $out
read_sdc $plain
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
if {![regexp {set_timing_derate} $text]} {
  puts "OCV FAIL  no set_timing_derate in $::env(OCV_SDC)"
  exit 1
}

# Input checks of the abstract
set in [open $::env(OCV_LIB_IN)]
set lines [split [read $in] "\n"]
close $in
set checks {}
set pin ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {^\s*timing\(\)} $line]} {
    set clock ""
    set type ""
  }
  regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock
  regexp {timing_type\s*:\s*(\w+)} $line -> type
  if {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    if {![regexp {^(setup|hold)_rising$} $type]} {
      puts "OCV FAIL  $pin: constraint of type $type not handled"
      exit 1
    }
    lappend checks [list $pin $clock $type $edge]
  }
}
if {![llength $checks]} {
  puts "OCV FAIL  no input check in $::env(OCV_LIB_IN)"
  exit 1
}

# Worst slack of one check
proc check_slack {pin clock type edge} {
  set side [expr {[string match setup* $type] ? "max" : "min"}]
  set worst ""
  foreach end [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $clock] \
                 -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} {
    puts "OCV FAIL  no path for $type $edge of $pin to $clock"
    exit 1
  }
  return $worst
}

# Slack with the derates and without
# The loss of slack under derating is the share of the block's variation that
# write_timing_model leaves out, and it is added to each check.
foreach check $checks { dict set derated $check [check_slack {*}$check] }
unset_timing_derate
foreach check $checks { dict set nominal $check [check_slack {*}$check] }

# Abstract with the shares
set out [open $::env(OCV_LIB_OUT) w]
set report [open [file rootname $::env(OCV_LIB_IN)]_ocv.rpt w]
puts $report [format "%-24s %-5s %-12s %-5s %9s %9s %7s" pin clock check edge nominal derated share]
set pin ""
set pending ""
set largest 0
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} {
    set clock ""
    set type ""
  }
  regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock
  regexp {timing_type\s*:\s*(\w+)} $line -> type
  if {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    set pending [list $pin $clock $type $edge]
  } elseif {$pending ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set share [expr {[dict get $nominal $pending] - [dict get $derated $pending]}]
    if {$share < 0} {
      puts "OCV FAIL  derating improves [join $pending { }] by [format %.4f [expr {-$share}]] ns"
      exit 1
    }
    set largest [expr {max($largest, $share)}]
    set values [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $share}] }]
    set line "$head[join $values ,]$tail"
    puts $report [format "%-24s %-5s %-12s %-5s %9.4f %9.4f %7.4f" {*}$pending \
      [dict get $nominal $pending] [dict get $derated $pending] $share]
    set pending ""
  }
  puts $out $line
}
close $report
close $out
puts [format "OCV written: %s (%d input checks, largest share %.4f ns)" $::env(OCV_LIB_OUT) [llength $checks] $largest]
