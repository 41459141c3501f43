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

proc toe_input_iterms {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend iterms $iterm }
  }
  return $iterms
}

# Pins in order along the longer side of their box, so that runs of the list
# are groups of neighbours
proc toe_along_span {iterms} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  lmap point [lsort -real -index $axis $points] { lindex $point 0 }
}

proc toe_centroid {iterms} {
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $iterms]
  list [expr {$x_sum / $count / $dbu}] [expr {$y_sum / $count / $dbu}]
}

# A buffer at the centre of the given loads, driven from the source net.
# The cell and its net are made in the database, because estimate_parasitics
# stopped with EST-0104 after insert_buffer had added the regrouping buffers.
proc toe_clock_buffer {cell iterms source name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $source }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [toe_centroid $iterms] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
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
  toe_clock_buffer $::env(CTS_SINK_BUF) $sinks $net hung_$hung
  incr hung
}
puts "sinks hung on tree nets given a leaf buffer: $hung nets"

# Tree nets over the fanout limit
# Where the short levels of an H-tree get no branch buffer, one buffer drives
# the whole last level: the pclk root drove its 16 leaf buffers, and the
# timing ECO then regrouped them under two buffers of its own. Such loads are
# regrouped here into neighbouring groups of at most CTS_MAX_FANOUT, each
# under a tree buffer at its centre.
set fanout_limit $::env(CTS_MAX_FANOUT)
set wide_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} continue
  if {[llength [toe_input_iterms $net]] > $fanout_limit} { lappend wide_nets $net }
}
set regrouped {}
foreach net $wide_nets {
  set loads [toe_along_span [toe_input_iterms $net]]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  puts "  [$net getName]: [llength $loads] loads regrouped under $groups buffers"
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    lappend regrouped [toe_clock_buffer $::env(CTS_TREE_BUF) [lrange $loads $first [expr {$first + $size - 1}]] \
      $net fanout_[llength $regrouped]]
  }
}
puts "tree nets over the fanout limit of $fanout_limit: [llength $wide_nets], buffers added [llength $regrouped]"
detailed_placement
estimate_parasitics -placement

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
set built [dict create]
foreach leaf $leaves {
  lassign $leaf inst net
  dict set built [$inst getName] [[$inst getMaster] getName]
}

# Smallest size within the limit
# Each leaf takes the smallest buffer of CTS_LEAF_BUF_LIST whose slowest sink
# edge, over the loaded corners, stays within CTS_LEAF_SLEW. A leaf that
# misses the limit at every size keeps its own cell, and the proc returns an
# empty name.
proc toe_size_leaf {inst net sizes slew_limit} {
  set before [[$inst getMaster] getName]
  foreach name $sizes {
    replace_cell [toe_sta_inst $inst] $name
    if {[toe_sink_slew $net] <= $slew_limit} { return $name }
  }
  puts [format "  %s misses the limit with %.3f ns" [$inst getName] [toe_sink_slew $net]]
  replace_cell [toe_sta_inst $inst] $before
  return ""
}

# Long leaves split in two
# Leaves of the small gated trees are last-level H-tree buffers, not
# clusters, and one can span over 500 um, where even a buf_8 misses the limit
# and the sizing took a buf_16. Such a leaf keeps one half of its sinks, taken
# along the longer side of their box, and moves to their centre, and a copy
# of it on the same parent net takes the other half, so that the depth of the
# path stays the same. A moved cell
# keeps its old wires in the timer until the next estimate.
set split 0
foreach leaf $leaves {
  lassign $leaf inst net
  set sinks [toe_along_span [toe_input_iterms $net]]
  set parent [[$inst findITerm A] getNet]
  if {[llength $sinks] < 2 || [llength [toe_input_iterms $parent]] >= $fanout_limit} continue
  replace_cell [toe_sta_inst $inst] $::env(CTS_TREE_BUF)
  if {[toe_sink_slew $net] <= $slew_limit} continue

  set half [expr {[llength $sinks] / 2}]
  set copy [toe_clock_buffer [[$inst getMaster] getName] [lrange $sinks $half end] $parent split_$split]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [toe_centroid [lrange $sinks 0 [expr {$half - 1}]]] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  lappend leaves [list $copy [[$copy findITerm X] getNet]]
  incr split
}
detailed_placement
estimate_parasitics -placement

# Regrouping buffers are sized like leaves, against the edges at their loads
set changed [dict create]
foreach inst $regrouped {
  set chosen [toe_size_leaf $inst [[$inst findITerm X] getNet] $sizes $slew_limit]
  if {$chosen ni [list "" $::env(CTS_TREE_BUF)]} { dict incr changed "regrouping $::env(CTS_TREE_BUF) to $chosen" }
}

set missed 0
foreach leaf $leaves {
  lassign $leaf inst net
  set before [expr {[dict exists $built [$inst getName]] ? [dict get $built [$inst getName]] : "split copy"}]
  set chosen [toe_size_leaf $inst $net $sizes $slew_limit]
  if {$chosen eq ""} {
    incr missed
  } elseif {$chosen ne $before} {
    dict incr changed "$before to $chosen"
  }
}

puts "leaf buffers: [llength $leaves], slew limit $slew_limit ns"
puts "  split for a size over $::env(CTS_TREE_BUF): $split"
dict for {change count} $changed { puts "  resized $change: $count" }
puts "  over the limit at every size, left as built: $missed"
