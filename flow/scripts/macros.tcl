# -----------------------------------------------------------------------------
# macros.tcl  SRAM rows or edge stacks of the core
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

# Stacks at the core edges
# Only the arrangements of the stack table are placed here, and the rows
# below are then skipped.
if {[dict exists $toe_stacks $::env(MACRO_ARRANGEMENT)]} {
  set halo [expr {$::env(MACRO_HALO_UM) * $dbu}]
  set gap  [expr {$::env(MACRO_GAP_UM) * $dbu}]
  set stacks_east [$core xMin]
  foreach stack $toe_stack_list {
    lassign $stack edge anchor channel_um levels
    set channel [expr {$channel_um * $dbu}]

    set heights {}
    set total 0
    set previous ""
    foreach level $levels {
      set height 0
      foreach pattern [lrange $level 1 end] {
        set height [expr {max($height, [[[toe_find_macro $pattern] getMaster] getHeight])}]
      }
      lappend heights $height
      if {$previous ne ""} {
        set total [expr {$total + ($previous eq "S" && [lindex $level 0] eq "N" ? 2 * $halo : $channel)}]
      }
      set total [expr {$total + $height}]
      set previous [lindex $level 0]
    }
    if {$anchor eq "south"} {
      set y [$core yMin]
    } else {
      set y [expr {[$core yMax] - 4 * $halo - $total}]
    }

    set previous ""
    foreach level $levels height $heights {
      set facing [lindex $level 0]
      if {$previous ne ""} {
        set y [expr {$y + ($previous eq "S" && $facing eq "N" ? 2 * $halo : $channel)}]
      }
      set y_snap [expr {[$core yMin] + int(ceil(($y - [$core yMin]) / $row_height)) * int($row_height)}]
      set insts {}
      foreach pattern [lrange $level 1 end] { lappend insts [toe_find_macro $pattern] }
      # An east stack is placed against the core edge, because rows left
      # between its halo and the edge get no power stripe (PDN-0179).
      if {$edge eq "west"} {
        set x [expr {[$core xMin] + $::env(WEST_STRIP_UM) * $dbu}]
      } elseif {$edge eq "beside"} {
        set x [expr {$stacks_east + $gap}]
      } else {
        set width 0
        foreach inst $insts { set width [expr {$width + [[$inst getMaster] getWidth]}] }
        set x [expr {[$core xMax] - $width - $gap * ([llength $insts] - 1)}]
      }
      set placed {}
      foreach inst $insts {
        set master [$inst getMaster]
        set sites [expr {($x - [$core xMin]) / $site_width}]
        set sites [expr {$edge eq "east" ? floor($sites) : ceil($sites)}]
        set x_snap [expr {[$core xMin] + int($sites) * int($site_width)}]
        if {$facing eq "N"} {
          set y_low [expr {$y_snap + $height - [$master getHeight]}]
          set orient MX
        } else {
          set y_low $y_snap
          set orient R0
        }
        place_macro -macro_name [$inst getName] \
          -location [list [expr {$x_snap / double($dbu)}] [expr {$y_low / double($dbu)}]] \
          -orientation $orient -exact
        $inst setPlacementStatus FIRM
        lappend placed $inst
        set stacks_east [expr {max($stacks_east, [[$inst getBBox] xMax])}]
        set x [expr {$x_snap + [$master getWidth] + $gap}]
      }
      if {[llength $placed] == 2} {
        lassign $placed west east
        create_blockage -soft -region [list \
          [expr {[[$west getBBox] xMax] / double($dbu)}] [expr {$y_snap / double($dbu)}] \
          [expr {[[$east getBBox] xMin] / double($dbu)}] [expr {($y_snap + $height) / double($dbu)}]]
      }
      puts [format "stack %s level %s at y %.1f um: %s" $edge $facing [expr {$y_snap / double($dbu)}] [lrange $level 1 end]]

      # Channel between two facing levels
      # Only the capture flops, which the placement hook moves there, and
      # repair buffers belong in a channel. Logic that global placement put
      # there took the tracks that the macro pins need at the channel mouth.
      if {$previous eq "N" && $facing eq "S"} {
        set x_low  [$core xMax]
        set x_high [$core xMin]
        foreach inst [concat $placed $previous_placed] {
          set x_low  [expr {min($x_low, [[$inst getBBox] xMin])}]
          set x_high [expr {max($x_high, [[$inst getBBox] xMax])}]
        }
        create_blockage -soft -region [list [expr {$x_low / double($dbu)}] \
          [expr {($previous_top + $halo) / double($dbu)}] [expr {$x_high / double($dbu)}] \
          [expr {($y_snap - $halo) / double($dbu)}]]
      }
      set previous_placed $placed
      set previous_top [expr {$y_snap + $height}]
      set y [expr {$y_snap + $height}]
      set previous $facing
    }
  }
  set rows {}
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

