# -----------------------------------------------------------------------------
# remove_buffer_chains.tcl  buffer chains left by timing repair
# -----------------------------------------------------------------------------

# Only chains whose buffers stand close together are taken, since buffers
# along a long wire are repeaters, and hold buffers are delay by intent. The
# first buffer of a chain stays too: removing it as well cost 1 ns of setup
# slack at global route.

proc buffer_chain_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc buffer_chain_member {inst} {
  set name [$inst getName]
  if {[string match hold* $name]} { return 0 }
  if {[$inst isDoNotTouch]} { return 0 }
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc buffer_chain_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output && [$iterm isOutputSignal]} { return $iterm }
    if {!$output && [$iterm isInputSignal]} { return $iterm }
  }
  error "remove_buffer_chains: [$inst getName] has no [expr {$output ? {output} : {input}}]"
}

# Half perimeter of the pins of a net, in um
proc buffer_chain_span {net dbu} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} { return 0.0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

proc find_buffer_chains {min_length link_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Next buffer of each buffer that drives only that one
  array set next {}
  array set previous {}
  foreach inst [$block getInsts] {
    if {![buffer_chain_member $inst]} continue
    set net [[buffer_chain_pin $inst 1] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set load [[lindex $loads 0] getInst]
    if {![buffer_chain_member $load]} continue
    set next([$inst getName]) [$load getName]
    set previous([$load getName]) [$inst getName]
  }

  set chains {}
  foreach head [lsort [array names next]] {
    if {[info exists previous($head)]} continue
    set chain [list $head]
    while {[info exists next([lindex $chain end])]} {
      lappend chain $next([lindex $chain end])
    }
    if {[llength $chain] < $min_length} continue

    set span 0.0
    foreach name [lrange $chain 0 end-1] {
      set span [expr {$span + [buffer_chain_span [[buffer_chain_pin [$block findInst $name] 1] getNet] $dbu]}]
    }
    set link [expr {$span / ([llength $chain] - 1)}]
    set head_net [[buffer_chain_pin [$block findInst $head] 0] getNet]
    set taken [expr {$link <= $link_um}]
    puts [format "buffer chain %2d  %-16s .. %-16s  net %-24s  %6.1f um a link%s" \
      [llength $chain] $head [lindex $chain end] [$head_net getName] $link [expr {$taken ? "" : "  (repeaters, kept)"}]]
    if {$taken} { lappend chains $chain }
  }
  return $chains
}

# =============================================================================
# Find and remove
# =============================================================================
set chain_min_length [buffer_chain_env BUFFER_CHAIN_MIN_LENGTH 4]
set chain_link_um    [buffer_chain_env BUFFER_CHAIN_LINK_UM 25]
set chain_remove     [buffer_chain_env BUFFER_CHAIN_REMOVE 1]

set chains [find_buffer_chains $chain_min_length $chain_link_um]
set names {}
foreach chain $chains {
  lappend names {*}[lrange $chain 1 end-1]
}
puts "buffer chains: [llength $chains] taken, [llength $names] buffers to remove"

# remove_buffers with no names strips every buffer, the clock tree too
if {$chain_remove && [llength $names] > 0} {
  set block [ord::get_db_block]
  foreach name $names {
    if {[$block findInst $name] eq "NULL"} { error "remove_buffer_chains: no instance $name" }
  }
  set routed [grt::have_routes]
  if {$routed} { global_route -start_incremental }
  remove_buffers {*}$names
  if {$routed} { global_route -end_incremental }

  set left 0
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} { incr left }
  }
  puts "buffer chains: [expr {[llength $names] - $left}] buffers removed, $left left by remove_buffers"
}
