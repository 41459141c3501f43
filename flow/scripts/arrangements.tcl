# -----------------------------------------------------------------------------
# arrangements.tcl  SRAM row orders judged at global placement
# -----------------------------------------------------------------------------

# Master of each macro, by instance pattern
set toe_macro_masters {
  */u_table/u_macro   RM_IHPSG13_1P_64x64_c2_bm_bist
  */u_header/u_macro  RM_IHPSG13_1P_256x64_c2_bm_bist
  u_payload0/u_macro  RM_IHPSG13_2P_256x32_c2_bm_bist
  u_payload1/u_macro  RM_IHPSG13_2P_256x32_c2_bm_bist
  */u_rbuf0/u_macro   RM_IHPSG13_2P_256x32_c2_bm_bist
  */u_rbuf1/u_macro   RM_IHPSG13_2P_256x32_c2_bm_bist
  */u_rbuf2/u_macro   RM_IHPSG13_2P_256x32_c2_bm_bist
  */u_rbuf3/u_macro   RM_IHPSG13_2P_256x32_c2_bm_bist
}

# Rows from the south, west macro first
# header_south puts the widest row, table and header, at the bottom, so that
# the east strip is narrowest where the least traffic passes it.
set toe_arrangements {
  header_north {
    {u_payload0/u_macro u_payload1/u_macro}
    {*/u_rbuf2/u_macro  */u_rbuf3/u_macro}
    {*/u_rbuf0/u_macro  */u_rbuf1/u_macro}
    {*/u_table/u_macro  */u_header/u_macro}
  }
  header_south {
    {*/u_table/u_macro  */u_header/u_macro}
    {u_payload0/u_macro u_payload1/u_macro}
    {*/u_rbuf2/u_macro  */u_rbuf3/u_macro}
    {*/u_rbuf0/u_macro  */u_rbuf1/u_macro}
  }
}

# Macro instance by name, whatever separator flattening used
proc toe_find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    regsub -all {[./]} [$inst getName] {/} name
    if {[string match $pattern $name]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "[llength $found] macros match $pattern"
  }
  set inst [lindex $found 0]
  set master [dict get $::toe_macro_masters $pattern]
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 912 "[$inst getName] is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

if {![dict exists $toe_arrangements $::env(MACRO_ARRANGEMENT)]} {
  utl::error FLW 911 "unknown MACRO_ARRANGEMENT $::env(MACRO_ARRANGEMENT)"
}
set toe_rows [dict get $toe_arrangements $::env(MACRO_ARRANGEMENT)]
