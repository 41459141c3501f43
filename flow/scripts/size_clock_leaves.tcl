# -----------------------------------------------------------------------------
# size_clock_leaves.tcl  leaf clock buffers sized to their load
# -----------------------------------------------------------------------------

# Buffers, gates and macros with an output on a clock net pass the clock on
proc toe_passes_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Names from the database may already escape their brackets
proc toe_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[string first "\\\[" $name] < 0} { set name [string map {[ \\[ ] \\]} $name] }
  get_pins -quiet $name
}

proc toe_sta_inst {inst} {
  set name [$inst getName]
  if {[string first "\\\[" $name] < 0} { set name [string map {[ \\[ ] \\]} $name] }
  get_cells $name
}

proc toe_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [toe_sta_pin $iterm]
    if {$pin eq ""} { error "no timing pin for [[$iterm getInst] getName]" }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

set slew_limit $::env(CTS_LEAF_SLEW)
set sizes {}
foreach name $::env(CTS_LEAF_BUF_LIST) {
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell ne ""} { lappend sizes [list $name [get_property $cell area]] }
}
set sizes [lmap size [lsort -real -index 1 $sizes] { lindex $size 0 }]

# Sinks hung on tree nets
# The builder leaves a cluster of one sink on the net of an upper buffer,
# where it sees the clock one stage early. Each such group of sinks gets a
# leaf buffer of its own beside it.
set hung 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} continue
  set cell [lindex [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} continue
  set sinks {}
  set inner 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[toe_passes_clock [$iterm getInst]]} { incr inner } else { lappend sinks $iterm }
  }
  if {!$inner || ![llength $sinks]} continue
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $sinks]
  set buffer [insert_buffer -buffer_cell $::env(CTS_SINK_BUF) -load_pins [lmap iterm $sinks { toe_sta_pin $iterm }] \
    -location [list [expr {$x_sum / $count / $dbu}] [expr {$y_sum / $count / $dbu}]] \
    -buffer_name clkbuf_hung_$hung -net_name clknet_hung_$hung]
  foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
  }
  incr hung
}
puts "sinks hung on tree nets given a leaf buffer: $hung nets"

# Leaves of every clock net
# A leaf buffer drives sinks only, none of its loads passing the clock on.
set leaves {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} continue
  set inst [$driver getInst]
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} continue
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [toe_passes_clock [$iterm getInst]]} { set leaf 0 }
  }
  if {$leaf} { lappend leaves [list $inst $net] }
}

# Smallest size within the limit
# Each leaf takes the smallest buffer of CTS_LEAF_BUF_LIST whose slowest sink
# edge, over the loaded corners, stays within CTS_LEAF_SLEW. A leaf that
# misses the limit at every size keeps its own cell.
set changed [dict create]
set missed 0
foreach leaf $leaves {
  lassign $leaf inst net
  set before [[$inst getMaster] getName]
  set chosen ""
  foreach name $sizes {
    replace_cell [toe_sta_inst $inst] $name
    if {[toe_sink_slew $net] <= $slew_limit} {
      set chosen $name
      break
    }
  }
  if {$chosen eq ""} {
    incr missed
    puts [format "  %s misses the limit with %.3f ns" [$inst getName] [toe_sink_slew $net]]
    set chosen $before
    replace_cell [toe_sta_inst $inst] $chosen
  }
  if {$chosen ne $before} { dict incr changed "$before to $chosen" }
}

puts "leaf buffers: [llength $leaves], slew limit $slew_limit ns"
dict for {change count} $changed { puts "  resized $change: $count" }
puts "  over the limit at every size, left as built: $missed"
