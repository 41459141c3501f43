# -----------------------------------------------------------------------------
# worst_endpoints.tcl  ten worst setup or hold endpoints
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)

set mode   $::env(ENDPOINT_MODE)
set check  $::env(ENDPOINT_CHECK)
set corner $::env(ENDPOINT_CORNER)
set spef   $::env(ENDPOINT_SPEF)
set count  [expr {[info exists ::env(ENDPOINT_COUNT)] ? $::env(ENDPOINT_COUNT) : 10}]

proc stop {message} {
  puts "ENDPOINTS FAIL  $message"
  exit 1
}

if {$check ni {setup hold}} { stop "ENDPOINT_CHECK is '$check', not setup or hold" }
if {[llength [get_scenes]] != 1 || [lindex [get_scenes] 0] ne $corner} {
  stop "one corner a session: loaded [get_scenes], asked $corner"
}

# Parasitics
if {$spef eq "" || ![file readable $spef] || [file size $spef] == 0} { stop "no readable SPEF '$spef'" }
proc read_parasitics {} {
  if {[catch {read_spef -corner $::corner $::spef} message]} { stop "read_spef $::spef: $message" }
}
read_parasitics

# Constraints of the mode, on the built tree
# The SPEF is read before the SDC, as the sign-off command does, because the
# port budgets count from the register that at_mean_arrival finds nearest the
# mean clock arrival. Without parasitics it picks another register; on release
# 1.1 at the fast corner that one's clock came 40 ps early, and every
# phy_rx_data hold lost those 40 ps.
set ::clock_tree_built 1
set list_name [file join $::env(TOE_PROJECT_ROOT) constraints $mode.list]
if {![file readable $list_name]} { stop "no constraint list $list_name" }
set list_file [open $list_name]
foreach sdc [split [string trim [read $list_file]] "\n"] {
  read_sdc [file join $::env(TOE_PROJECT_ROOT) $sdc]
}
close $list_file
set_propagated_clock [all_clocks]

# The timer keeps the nets it reduced for the first arrival query, so the
# port loads set after it count only once the SPEF is read again; without
# this read the irq output setup came out 13 ps better than the command's.
read_parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [lrange [split $annotation "\n"] 1 end] {
  if {[string trim $line] ne "" && ![string match Found* $line]} { dict set unannotated [string trim $line] 1 }
}
if {![string match "Found *" [lindex [split $annotation "\n"] 0]]} { stop "no annotation summary from report_parasitic_annotation" }

set delay [expr {$check eq "setup" ? "max" : "min"}]
puts "worst endpoints: $::env(REPORT_ODB), mode $mode, $check at $corner, [file tail $spef]"
# Each path group gives its own worst, so the groups' lists are merged
set ends {}
foreach path_end [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1] {
  lappend ends [list [get_property $path_end slack] $path_end]
}
if {![llength $ends]} { stop "no timed path" }
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]

set rank 0
foreach entry $ends {
  set path_end [lindex $entry 1]
  incr rank
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  # Cell and wire shares of the data path: a point's arrival less the one
  # before it, put to the wire when the point is a cell input
  set cells 0.0
  set wires 0.0
  set stages 0
  set previous ""
  foreach point [get_property $path_end points] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "input"} {
        set wires [expr {$wires + $step}]
      } else {
        set cells [expr {$cells + $step}]
        incr stages
      }
    }
    set previous $arrival
    if {[dict exists $unannotated [get_full_name $pin]]} { stop "[get_full_name $pin] has no parasitics in $spef" }
  }
  puts [format "%2d  %+7.3f  %-52s -> %-52s  cells %6.3f  wires %6.3f  stages %d" \
    $rank $slack $start $end $cells $wires $stages]
}
if {$rank < $count} { puts "only $rank endpoints timed" }
