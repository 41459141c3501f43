# -----------------------------------------------------------------------------
# clock_report.tcl  clk insertion and skew at one corner
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)

set clock_name     clk
set corner_name    [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set insertion_max  2.7
set skew_max       0.6
set failures       0

proc fail {message} {
  puts "CLOCK FAIL  $message"
  incr ::failures
}

# Constraints of the func mode on the built tree
set ::clock_tree_built 1
set list_file [open [file join $::env(TOE_PROJECT_ROOT) constraints func.list]]
foreach sdc [split [string trim [read $list_file]] "\n"] {
  read_sdc [file join $::env(TOE_PROJECT_ROOT) $sdc]
}
close $list_file
if {[info exists ::env(CLOCK_EXTRA_SDC)] && $::env(CLOCK_EXTRA_SDC) ne ""} {
  read_sdc $::env(CLOCK_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# Insertion and skew are figures of the tree, so the constraints' 5% OCV
# derate is taken out, as in the sign-off command's clock figures and the
# timing abstracts. With it, every arrival reads 5% later and the skew 5%
# larger.
unset_timing_derate

if {$corner_name ni [get_scenes]} {
  puts "CLOCK FAIL  corner $corner_name is not loaded (corners: [get_scenes])"
  exit 1
}

# Parasitics
# A routed database takes the sign-off extraction of its corner, given by
# CLOCK_PARASITICS=spef and CLOCK_SPEF, with that corner alone loaded
# (CORNERS), as sign-off times it.
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "placement"}]
switch $parasitics {
  placement {
    if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
      source $::env(LAYER_PARASITICS_FILE)
    } else {
      source $::env(PLATFORM_DIR)/setRC.tcl
    }
    estimate_parasitics -placement
    set source "placement estimate"
  }
  spef {
    set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
    if {$spef eq "" || ![file readable $spef] || [file size $spef] == 0} {
      puts "CLOCK FAIL  no readable SPEF for corner $corner_name: '$spef'"
      exit 1
    }
    if {[llength [get_scenes]] != 1} {
      puts "CLOCK FAIL  SPEF needs one corner a session, loaded: [get_scenes]"
      exit 1
    }
    if {[catch {read_spef -corner $corner_name $spef} message]} {
      puts "CLOCK FAIL  read_spef $spef: $message"
      exit 1
    }
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated [dict create]
    foreach line [lrange [split $annotation "\n"] 1 end] {
      if {[string trim $line] ne "" && ![string match Found* $line]} { dict set unannotated [string trim $line] 1 }
    }
    set source "[file tail $spef]"
  }
  default {
    puts "CLOCK FAIL  unknown CLOCK_PARASITICS $parasitics"
    exit 1
  }
}
puts "clock report: $::env(REPORT_ODB), clock $clock_name, corner $corner_name, $source"

# Late arrival of the active edge at each sink
# A path's tag names its corner and clock. Clock pins that pass the clock on
# (the clock gates) are not sinks.
proc late_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set worst ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> path_corner path_clock mark]} continue
      if {$path_corner ne $corner || $path_clock ne $clock || $mark ne "^"} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$worst eq "" || $time > $worst} { set worst $time }
    }
    $paths finish
  }
  return $worst
}

proc drives_clock {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set found 0
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
    if {[sta::is_clock [$edge to_pin]]} { set found 1 }
  }
  $edges finish
  return $found
}

sta::worst_slack_cmd max
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set sinks {}
set sink_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[drives_clock $pin]} continue
  set time [late_arrival $pin $clock_name $corner_name]
  if {$time eq ""} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || $inst eq ""} {
    fail "no database instance for [sta::get_full_name $pin]"
    continue
  }
  set box  [$inst getBBox]
  set kind [expr {[[$inst getMaster] getType] eq "BLOCK" ? "macro" : "register"}]
  lappend sink_pins $pin
  lappend sinks [list [sta::get_full_name $pin] $time \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $kind]
}

# Every leaf driver must be in the SPEF, or the file belongs to another layout
if {$parasitics eq "spef"} {
  set drivers [dict create]
  foreach pin $sink_pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name $driver] 1
    }
  }
  set missing {}
  foreach driver [dict keys $drivers] {
    if {[dict exists $unannotated $driver]} { lappend missing $driver }
  }
  puts "clock leaf drivers: [dict size $drivers], without parasitics: [llength $missing]"
  if {[llength $missing]} { fail "no parasitics on [llength $missing] clock leaf drivers, such as [lindex $missing 0]" }
}

set registers [lsearch -all -inline -index 4 $sinks register]
set macros    [lsearch -all -inline -index 4 $sinks macro]
puts [format "sinks of %s: %d registers, %d macro clock pins" $clock_name [llength $registers] [llength $macros]]
if {![llength $registers]} {
  fail "no register of $clock_name has a propagated arrival at $corner_name"
  exit 1
}

# Registers nearest the core corners
set core [$block getCoreArea]
set core_corners [list \
  southwest [$core xMin] [$core yMin] southeast [$core xMax] [$core yMin] \
  northwest [$core xMin] [$core yMax] northeast [$core xMax] [$core yMax]]
foreach {label x y} $core_corners {
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set best ""
  foreach sink $registers {
    lassign $sink name time sink_x sink_y
    set distance [expr {hypot($sink_x - $x, $sink_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $name $time $sink_x $sink_y] }
  }
  lassign $best distance name time sink_x sink_y
  set verdict [expr {$time <= $insertion_max ? "ok" : "MISS"}]
  puts [format "insertion %-9s %6.3f ns  limit %.1f  %-4s  %s at (%.0f, %.0f)" \
    $label $time $insertion_max $verdict $name $sink_x $sink_y]
  if {$verdict eq "MISS"} { fail "insertion at the $label register" }
}

# Largest insertion over every sink, and skew over the registers
set ordered [lsort -real -index 1 $sinks]
lassign [lindex $ordered end] name largest
set verdict [expr {$largest <= $insertion_max ? "ok" : "MISS"}]
puts [format "insertion largest   %6.3f ns  limit %.1f  %-4s  %s" $largest $insertion_max $verdict $name]
if {$verdict eq "MISS"} { fail "largest insertion" }

set ordered [lsort -real -index 1 $registers]
lassign [lindex $ordered 0] early_name earliest
lassign [lindex $ordered end] late_name latest
set skew [expr {$latest - $earliest}]
set verdict [expr {$skew <= $skew_max ? "ok" : "MISS"}]
puts [format "skew registers      %6.3f ns  limit %.1f  %-4s  %.3f at %s to %.3f at %s" \
  $skew $skew_max $verdict $earliest $early_name $latest $late_name]
if {$verdict eq "MISS"} { fail "register skew" }

if {[llength $macros]} {
  set ordered [lsort -real -index 1 $macros]
  puts [format "macro clock pins    %6.3f to %.3f ns" [lindex $ordered 0 1] [lindex $ordered end 1]]
}

if {$failures} {
  puts "CLOCK REPORT: FAIL ($failures)"
  exit 1
}
puts "CLOCK REPORT: PASS"
exit 0
