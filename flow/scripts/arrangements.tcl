# -----------------------------------------------------------------------------
# arrangements.tcl  SRAM rows and edge stacks judged at global placement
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

# Stacks at the core edges, levels from the south
# Each stack is an edge, the end it starts from, its channel height and its
# levels. A stack on the edge "beside" starts one macro gap east of the
# stacks placed before it. A level faces N (mirrored) or S and holds one or two macros from the
# edge inward. Levels that meet back to back are 20 um apart, and every other
# pair of levels is one channel apart. These leave the middle of the core free
# of macros, so vertical routes do not have to pass beside a row.
set toe_stacks {
  west_stack {
    {west south 65 {
      {N u_payload0/u_macro} {S u_payload1/u_macro}
      {N */u_table/u_macro}  {S */u_header/u_macro}
      {N */u_rbuf2/u_macro}  {S */u_rbuf3/u_macro}
      {N */u_rbuf0/u_macro}  {S */u_rbuf1/u_macro}
    }}
  }
  west_east {
    {west north 100 {
      {N */u_rbuf2/u_macro}  {S */u_rbuf3/u_macro}
      {N */u_rbuf0/u_macro}  {S */u_rbuf1/u_macro}
    }}
    {east south 90 {
      {N u_payload0/u_macro} {S u_payload1/u_macro}
      {N */u_table/u_macro}  {S */u_header/u_macro}
    }}
  }
  west_column {
    {west south 100 {
      {N u_payload0/u_macro} {S u_payload1/u_macro}
      {N */u_rbuf2/u_macro}  {S */u_rbuf3/u_macro}
      {N */u_rbuf0/u_macro}  {S */u_rbuf1/u_macro}
      {N */u_table/u_macro}
    }}
    {beside south 0 {
      {N */u_header/u_macro}
    }}
  }
  south_west {
    {west south 100 {
      {N u_payload0/u_macro u_payload1/u_macro}
      {N */u_table/u_macro}  {S */u_header/u_macro}
      {N */u_rbuf2/u_macro}  {S */u_rbuf3/u_macro}
      {N */u_rbuf0/u_macro}  {S */u_rbuf1/u_macro}
    }}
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

# Rows of an arrangement as stacks, with the facing of every macro
set toe_facing {}
if {[dict exists $toe_arrangements $::env(MACRO_ARRANGEMENT)]} {
  set toe_rows [dict get $toe_arrangements $::env(MACRO_ARRANGEMENT)]
  set levels {}
  foreach row $toe_rows {
    lappend levels [list N {*}$row]
    foreach pattern $row { dict set toe_facing $pattern N }
  }
  set toe_stack_list [list [list west south $::env(MACRO_CHANNEL_UM) $levels]]
} elseif {[dict exists $toe_stacks $::env(MACRO_ARRANGEMENT)]} {
  set toe_stack_list [dict get $toe_stacks $::env(MACRO_ARRANGEMENT)]
  set toe_rows {}
  foreach stack $toe_stack_list {
    foreach level [lindex $stack 3] {
      lappend toe_rows [lrange $level 1 end]
      foreach pattern [lrange $level 1 end] { dict set toe_facing $pattern [lindex $level 0] }
    }
  }
} else {
  utl::error FLW 911 "unknown MACRO_ARRANGEMENT $::env(MACRO_ARRANGEMENT)"
}
