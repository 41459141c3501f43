# -----------------------------------------------------------------------------
# macro_overlap.tcl  table moved onto the header, off grid
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_table* [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} { set table $inst }
  if {[string match *u_header* [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} { set header $inst }
}
lassign [$header getLocation] x y
$table setPlacementStatus PLACED
$table setLocation [expr {$x + 3}] $y
