# -----------------------------------------------------------------------------
# macros.tcl  SRAM rows in the west of the core
# -----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/arrangements.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site_width  [expr {0.48 * $dbu}]
set row_height  [expr {3.78 * $dbu}]

set rows {}
foreach row $toe_rows {
  set insts {}
  foreach pattern $row { lappend insts [toe_find_macro $pattern] }
  lappend rows $insts
}

# Rows with pins facing north into a channel
# Each row's pin edges are aligned, and the macros are mirrored about x so
# that the pin edge, at the bottom of the LEF view, faces the channel above.
set channel [expr {$::env(MACRO_CHANNEL_UM) * $dbu}]
set gap     [expr {$::env(MACRO_GAP_UM) * $dbu}]
set x_start [expr {[$core xMin] + $::env(WEST_STRIP_UM) * $dbu}]
set y [$core yMin]
foreach row $rows {
  set row_top 0
  foreach inst $row {
    set row_top [expr {max($row_top, [[$inst getMaster] getHeight])}]
  }
  set x $x_start
  foreach inst $row {
    set master [$inst getMaster]
    set x_snap [expr {[$core xMin] + int(ceil(($x - [$core xMin]) / $site_width)) * int($site_width)}]
    set y_low  [expr {$y + $row_top - [$master getHeight]}]
    set y_snap [expr {[$core yMin] + int(ceil(($y_low - [$core yMin]) / $row_height)) * int($row_height)}]
    place_macro -macro_name [$inst getName] \
      -location [list [expr {$x_snap / double($dbu)}] [expr {$y_snap / double($dbu)}]] \
      -orientation MX -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x_snap + [$master getWidth] + $gap}]
  }
  set y [expr {$y + $row_top + $channel}]
}

# Soft blockages in the slots between the two macros of a row
# The placer would otherwise fill the narrow slots, whose ends then overflow
# in global routing. The channels above the rows stay open for capture flops.
foreach row $rows {
  lassign $row west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set x_low  [expr {[$west_box xMax] / double($dbu)}]
  set x_high [expr {[$east_box xMin] / double($dbu)}]
  set y_low  [expr {min([$west_box yMin], [$east_box yMin]) / double($dbu)}]
  set y_high [expr {max([$west_box yMax], [$east_box yMax]) / double($dbu)}]
  create_blockage -region [list $x_low $y_low $x_high $y_high] -soft
}

