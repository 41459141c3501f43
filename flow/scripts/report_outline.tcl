# -----------------------------------------------------------------------------
# report_outline.tcl  core outline and utilization
# -----------------------------------------------------------------------------

foreach name {OUTLINE_ODB OUTLINE_FLOORPLAN_ODB OUTLINE_ASPECT OUTLINE_ASPECT_TOLERANCE
              OUTLINE_UTILIZATION OUTLINE_UTILIZATION_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "OUTLINE FAIL: $name is not set"
    exit 1
  }
}
foreach name {OUTLINE_ODB OUTLINE_FLOORPLAN_ODB} {
  if {![file exists $::env($name)]} {
    puts "OUTLINE FAIL: no database $::env($name)"
    exit 1
  }
}

# Instance area over core area, in percent, with physical-only cells left out
proc outline_utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isFiller] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
        !([string match CORE* $type] || $type eq "BLOCK")} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0.0 || $area <= 0.0} { return -1.0 }
  return [expr {100.0 * $area / $core_area}]
}

# =============================================================================
# Placed design
# =============================================================================
read_db $::env(OUTLINE_ODB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
  puts "OUTLINE FAIL: $::env(OUTLINE_ODB) has no core area"
  exit 1
}
set width  [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set aspect [expr {$width / $height}]
set aspect_error [expr {100.0 * ($aspect / $::env(OUTLINE_ASPECT) - 1.0)}]
set placed_utilization [outline_utilization $block]

# =============================================================================
# Floorplan
# =============================================================================
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(OUTLINE_FLOORPLAN_ODB)
set floorplan_utilization [outline_utilization [[$floorplan_db getChip] getBlock]]
odb::dbDatabase_destroy $floorplan_db

# =============================================================================
# Report
# =============================================================================
puts [format "FIGURE core_width_um                    %.2f" $width]
puts [format "FIGURE core_height_um                   %.2f" $height]
puts [format "FIGURE core_aspect_ratio                %.4f" $aspect]
puts [format "FIGURE core_aspect_error_percent        %.2f" $aspect_error]
puts [format "FIGURE utilization_floorplan_percent    %.2f" $floorplan_utilization]
puts [format "FIGURE utilization_placed_percent       %.2f" $placed_utilization]

set failures 0
if {abs($aspect_error) > $::env(OUTLINE_ASPECT_TOLERANCE)} {
  puts [format "OUTLINE miss: width to height %.4f is %.2f%% off %s (limit %s%%)" \
          $aspect $aspect_error $::env(OUTLINE_ASPECT) $::env(OUTLINE_ASPECT_TOLERANCE)]
  incr failures
}
if {$floorplan_utilization < 0 || $placed_utilization < 0} {
  puts "OUTLINE miss: a utilization could not be computed"
  incr failures
} elseif {abs($floorplan_utilization - $::env(OUTLINE_UTILIZATION)) > $::env(OUTLINE_UTILIZATION_TOLERANCE)} {
  puts [format "OUTLINE miss: floorplan utilization %.2f%% is off %s%% by more than %s points" \
          $floorplan_utilization $::env(OUTLINE_UTILIZATION) $::env(OUTLINE_UTILIZATION_TOLERANCE)]
  incr failures
}
if {$failures} {
  puts "OUTLINE FAIL: $failures misses"
  exit 1
}
puts [format "OUTLINE PASS: %.1f x %.1f um core, floorplan utilization %.2f%%, placed %.2f%%" \
        $width $height $floorplan_utilization $placed_utilization]
