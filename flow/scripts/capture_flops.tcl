# -----------------------------------------------------------------------------
# capture_flops.tcl  DOUT capture flops moved to their macro pins
# -----------------------------------------------------------------------------

# A read leaves about 1.2 ns after the macro's clock-to-output, so each flop
# that DOUT drives directly is put in the first rows beside its pin before
# legalization. Left to global placement, the payload capture flops were
# pulled up to 1.3 mm towards their readers. Exclusive fences along the pin
# edge stopped global placement with GPL-0305 instead.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [expr {int(3.78 * $dbu)}]
set halo  [expr {int($::env(MACRO_HALO_UM) * $dbu)}]

# Buffers that timing-driven placement put between a DOUT pin and its flop
# are removed first, since they stay where the flop was pulled to.
proc toe_capture_chain {net} {
  set buffers {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return {} }
    set load [lindex $loads 0]
    set cell [$load getInst]
    set master [[$cell getMaster] getName]
    if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* $master]} {
      return [list $cell $buffers]
    }
    if {![string match sg13g2_buf_* $master]} { return {} }
    lappend buffers [$cell getName]
    set net [[$cell findITerm X] getNet]
  }
}

set moved 0
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]

  # Rows on the pin side
  # A macro facing north (MX) has its pins at the top of its box and one
  # facing south (R0) at the bottom, so the rows start beyond that edge.
  set pins_north [expr {[$inst getOrient] in {MX R180}}]
  if {$pins_north} {
    set first_row [expr {[$core yMin] + int(ceil(([$box yMax] + $halo - [$core yMin]) / double($row_height))) * $row_height}]
    set row_step $row_height
  } else {
    set first_row [expr {[$core yMin] + (int(floor(([$box yMin] - $halo - [$core yMin]) / double($row_height))) - 1) * $row_height}]
    set row_step [expr {-$row_height}]
  }
  foreach iterm [$inst getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set chain [toe_capture_chain $net]
    if {![llength $chain]} continue
    lassign $chain flop buffers
    if {[llength $buffers]} {
      remove_buffers {*}$buffers
      incr removed [llength $buffers]
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set row [expr {$moved % 3}]
    set x [expr {max([$box xMin], $pin_x - [[$flop getMaster] getWidth] / 2)}]
    $flop setLocation $x [expr {$first_row + $row * $row_step}]
    incr moved
  }
}
puts "capture_flops: $moved flops moved to their DOUT pins, $removed buffers removed before them"
