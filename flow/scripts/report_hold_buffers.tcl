# -----------------------------------------------------------------------------
# report_hold_buffers.tcl  hold buffer share of cell area
# -----------------------------------------------------------------------------

foreach name {HOLD_ODB HOLD_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HOLD BUFFERS FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(HOLD_ODB)]} {
  puts "HOLD BUFFERS FAIL: no database $::env(HOLD_ODB)"
  exit 1
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# =============================================================================
# Areas
# =============================================================================
# Macros and physical-only cells stay out of the cell area. Repair names each
# hold buffer holdN, so the names identify them after any later stage.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isFiller] || ![string match CORE* $type] ||
      $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}

if {$cell_area <= 0.0} {
  puts "HOLD BUFFERS FAIL: no standard cells in $::env(HOLD_ODB)"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]

# =============================================================================
# Report
# =============================================================================
puts [format "FIGURE hold_buffers               %d" $hold_count]
puts [format "FIGURE hold_buffer_area_um2       %.1f" $hold_area]
puts [format "FIGURE cell_area_um2              %.1f" $cell_area]
puts [format "FIGURE hold_buffer_share_percent  %.2f" $share]
dict for {master count} $hold_masters {
  puts [format "  %-20s %6d" $master $count]
}

if {$share >= $::env(HOLD_LIMIT)} {
  puts [format "HOLD BUFFERS FAIL: %.2f%% of cell area, limit under %s%%" $share $::env(HOLD_LIMIT)]
  exit 1
}
puts [format "HOLD BUFFERS PASS: %.2f%% of cell area, limit under %s%%" $share $::env(HOLD_LIMIT)]
