# -----------------------------------------------------------------------------
# decaps.tcl  decap cells in place of filler cells away from the logic
# -----------------------------------------------------------------------------
# The filler cells carry 37% Activ (sg13g2_fill_8), the decap cells 50%
# (sg13g2_decap_8), and the block's Activ stayed under the kit's global
# minimum of 35% with filler cells alone. The decap cells' Metal1 fingers
# come within 0.13 to 0.175 um of their edges, where routed Metal1 at a
# logic cell's pin could break M1.b, so a filler cell becomes a decap cell
# only where both of its neighbours in the row are filler or decap cells:
# sg13g2_fill_4 becomes sg13g2_decap_4 (both 4 sites), and sg13g2_fill_8
# becomes sg13g2_fill_1 and sg13g2_decap_8 (1 and 7 sites). The decap cells
# are physical only: the netlists leave them out, as they leave out the
# filler cells, and global_connect joins their supplies.
# Sourced after filler_placement. Returns the number of decap cells placed.

proc toe_place_decaps {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set fill1  [$db findMaster sg13g2_fill_1]
  set decap4 [$db findMaster sg13g2_decap_4]
  set decap8 [$db findMaster sg13g2_decap_8]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]

  # Cells of each row, by the bottom edge
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }

  set placed 0
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set i 1} {$i < $count - 1} {incr i} {
      lassign [lindex $cells $i] x_min x_max inst
      set master [[$inst getMaster] getName]
      if {$master ni {sg13g2_fill_4 sg13g2_fill_8}} continue
      lassign [lindex $cells [expr {$i - 1}]] - left_max left
      lassign [lindex $cells [expr {$i + 1}]] right_min - right
      if {$left_max != $x_min || $right_min != $x_max} continue
      if {![string match sg13g2_fill_* [[$left getMaster] getName]] &&
          ![string match sg13g2_decap_* [[$left getMaster] getName]]} continue
      if {![string match sg13g2_fill_* [[$right getMaster] getName]]} continue
      set orient [$inst getOrient]
      set name [$inst getName]
      odb::dbInst_destroy $inst
      set x $x_min
      if {$master eq "sg13g2_fill_8"} {
        set spacer [odb::dbInst_create $block $fill1 ${name}_f]
        $spacer setOrient $orient
        $spacer setLocation $x $y
        $spacer setPlacementStatus PLACED
        set x [expr {$x + $site}]
        set decap [odb::dbInst_create $block $decap8 ${name}_d]
      } else {
        set decap [odb::dbInst_create $block $decap4 ${name}_d]
      }
      $decap setOrient $orient
      $decap setLocation $x $y
      $decap setPlacementStatus PLACED
      lset cells $i [list $x_min $x_max $decap]
      incr placed
    }
  }
  return $placed
}
