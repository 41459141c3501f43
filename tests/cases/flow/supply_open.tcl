# -----------------------------------------------------------------------------
# supply_open.tcl  a macro supply pin off its net and off the grid
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
clear_global_connect
foreach inst [$block getInsts] {
  if {![string match *u_payload0* [$inst getName]] || [[$inst getMaster] getType] ne "BLOCK"} continue
  [$inst findITerm VDDARRAY!] disconnect
}

# Vias of the SRAM grid over the bottom row of macros removed
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER"} continue
  foreach wire [$net getSWires] {
    foreach sbox [$wire getWires] {
      if {[$sbox isVia] && [$sbox yMax] < 160000} { odb::dbSBox_destroy $sbox }
    }
  }
}
