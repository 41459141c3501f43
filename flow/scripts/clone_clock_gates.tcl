# -----------------------------------------------------------------------------
# clone_clock_gates.tcl  clock gates cloned to leaf-sized groups
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLONE_SOURCE_ODB) 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block      [ord::get_db_block]
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set group_size $::env(CLONE_GROUP_SIZE)
set gate_cells $::env(CLONE_GATE_CELLS)

# Groups of sinks by location
# Recursive bisection across the wider side of the group's box, each half
# taking its share of the groups, so that no group holds more than the limit
# and the groups come out evenly filled. A group whose box is still wider
# plus higher than the span limit is cut again at the largest gap along its
# wider side, since the flops of one gate often sit in separate patches.
set span_limit [expr {$::env(CLONE_GROUP_SPAN) * $dbu}]

proc split_sinks {sinks groups} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  if {$groups <= 1} {
    if {[llength $sinks] == 1 || $width + $height <= $::span_limit} { return [list $sinks] }
    set cut 1
    set widest 0
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted $i-1 $axis]}]
      if {$gap > $widest} { set widest $gap; set cut $i }
    }
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] 1] [split_sinks [lrange $sorted $cut end] 1]]
  }
  set low_groups [expr {$groups / 2}]
  set low_count  [expr {[llength $sinks] * $low_groups / $groups}]
  concat [split_sinks [lrange $sorted 0 [expr {$low_count - 1}]] $low_groups] \
         [split_sinks [lrange $sorted $low_count end] [expr {$groups - $low_groups}]]
}

# Clock gates
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $gate_cells} continue
  lappend gates $inst
}
puts "clock gates before cloning: [llength $gates]"

# Clones
# The original gate keeps its output net and the first group. Each other
# group gets a clone on the same CLK, GATE and SCE nets and a new output net.
# Every gate then sits at its group's centroid, to be legalized below.
set clones 0
set spans {}
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net    [$output getNet]
  set sinks  {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  set groups [expr {([llength $sinks] + $group_size - 1) / $group_size}]
  set master [$gate getMaster]
  set index  0
  foreach group [split_sinks $sinks $groups] {
    if {$index == 0} {
      set driver $gate
    } else {
      set driver [odb::dbInst_create $block $master "[$gate getName]_clone$index"]
      foreach pin {CLK GATE SCE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set group_net [odb::dbNet_create $block "[$net getName]_clone$index"]
      $group_net setSigType CLOCK
      [$driver findITerm GCLK] connect $group_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      incr clones
    }
    set xs [lmap sink $group { lindex $sink 1 }]
    set ys [lmap sink $group { lindex $sink 2 }]
    set x_mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y_mean [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $driver setOrient R0
    $driver setLocation [expr {$x_mean - [$master getWidth] / 2}] [expr {$y_mean - [$master getHeight] / 2}]
    $driver setPlacementStatus PLACED
    lappend spans [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    incr index
  }
}
global_connect

# Summary of the groups
set fanouts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $gate_cells} continue
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  dict incr fanouts $count
}
set spans [lsort -real $spans]
puts "clock gates after cloning: [expr {[llength $gates] + $clones}] ($clones clones)"
puts "sinks per gate:[join [lmap count [lsort -integer [dict keys $fanouts]] { format " %d x%d" $count [dict get $fanouts $count] }] ,]"
puts [format "group span, width plus height (um): median %.1f  90%% %.1f  max %.1f" \
  [lindex $spans [expr {[llength $spans] / 2}]] [lindex $spans [expr {[llength $spans] * 9 / 10}]] [lindex $spans end]]

# Enable and test-enable nets
# Each clone adds a load to its gate's enable and test-enable nets, up to 128
# on one net, so their fanout and slew are repaired as at placement.
estimate_parasitics -placement
repair_design

# Legal placement
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $::env(RESULTS_DIR)/3_place.odb
