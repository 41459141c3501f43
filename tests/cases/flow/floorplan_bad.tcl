# -----------------------------------------------------------------------------
# floorplan_bad.tcl  placed design spoiled for check_floorplan.tcl
# -----------------------------------------------------------------------------

read_db $::env(PLACED_ODB_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Table unflipped, pins facing south
foreach inst [$block getInsts] {
  if {[string match *u_table* [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# One AXI pin moved to the west edge on Metal3
set bterm [$block findBTerm axi_awvalid]
foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$tech findLayer Metal3] 0 500000 400 500200
$bpin setPlacementStatus PLACED

# Chain 3 broken at its first flop
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm disconnect }
}

# Metal5 stripes of the core grid removed, those over the SRAMs kept
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macro_boxes [$inst getBBox] }
}
foreach name {VDD VSS} {
  set stripes {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach sbox [$wire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal5" || [$sbox getDY] < 1000} continue
      set over_macro 0
      foreach box $macro_boxes {
        if {[$sbox xMin] < [$box xMax] && [$box xMin] < [$sbox xMax] &&
            [$sbox yMin] < [$box yMax] && [$box yMin] < [$sbox yMax]} { set over_macro 1 }
      }
      if {!$over_macro} { lappend stripes $sbox }
    }
  }
  foreach sbox $stripes { odb::dbSBox_destroy $sbox }
}

write_db $::env(PLACED_ODB_OUT)
