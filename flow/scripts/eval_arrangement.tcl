# -----------------------------------------------------------------------------
# eval_arrangement.tcl  congestion, DOUT wires and clock reach
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {[info exists ::env(EVAL_ODB)] ? $::env(EVAL_ODB) : "3_place.odb"}] 2_floorplan.sdc
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# =============================================================================
# DOUT to capture flop
# =============================================================================
set lengths {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    foreach load [$net getITerms] {
      if {$load eq $iterm || [$load isOutputSignal]} continue
      lassign [$load getAvgXY] found lx ly
      lappend lengths [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
    }
  }
}
set lengths [lsort -real $lengths]
set count [llength $lengths]
set mean [expr {$count ? [tcl::mathop::+ {*}$lengths] / $count : 0}]
puts [format "arrangement %s: DOUT loads %d, mean %.1f um, 95%% %.1f um, max %.1f um" \
  $::env(MACRO_ARRANGEMENT) $count $mean [lindex $lengths [expr {int(0.95 * $count)}]] [lindex $lengths end]]

# =============================================================================
# Clock reach from the southwest pin
# =============================================================================
set clock_pin [[[$block findBTerm clk] getBPins] getBoxes]
set clock_box [lindex $clock_pin 0]
set cx [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set cy [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
set sum_x 0.0
set sum_y 0.0
set sinks 0
set far 0.0
set clock_pins [all_registers -clock_pins -clock clk]
foreach pin $clock_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  set far [expr {max($far, abs($x - $cx) + abs($y - $cy))}]
  incr sinks
}
set root_x [expr {$sum_x / $sinks}]
set root_y [expr {$sum_y / $sinks}]
set trunk [expr {(abs($root_x - $cx) + abs($root_y - $cy)) / double($dbu)}]
set spread 0.0
foreach pin $clock_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set spread [expr {max($spread, abs($x - $root_x) + abs($y - $root_y))}]
}
set spread [expr {$spread / double($dbu)}]

# A coarse estimate, 0.29 ns per mm of buffered trunk and 1.1 ns per mm of
# tree from the root to the farthest sink
puts [format "arrangement %s: %d clk sinks, trunk to centroid %.0f um, farthest sink from centroid %.0f um, from pin %.0f um, insertion estimate %.2f ns" \
  $::env(MACRO_ARRANGEMENT) $sinks $trunk $spread [expr {$far / double($dbu)}] \
  [expr {0.29 * $trunk / 1000.0 + 1.1 * $spread / 1000.0}]]

# =============================================================================
# Congestion
# =============================================================================
source $::env(FLOW_SCRIPTS)/route_adjust.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(MACRO_ARRANGEMENT).rpt
