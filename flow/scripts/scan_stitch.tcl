# -----------------------------------------------------------------------------
# scan_stitch.tcl  eight scan chains stitched by location
# -----------------------------------------------------------------------------

namespace eval toe_scan {}

# Net on an instance pin, or empty
proc toe_scan::pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  return $net
}

# Port whose clock reaches a pin, through buffers, inverters and clock gates
proc toe_scan::clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *gcp* $master]} {
      set net [toe_scan::pin_net $inst CLK]
    } else {
      set net [toe_scan::pin_net $inst A]
    }
    if {$net eq ""} { return "" }
  }
  return ""
}

# Net that the logic sees behind a port, past a port buffer
proc toe_scan::port_net {name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [toe_scan::pin_net $inst X]
    }
  }
  return $net
}

# Drive an output port from a net, through the port buffer or a new one
proc toe_scan::drive_port {name source inst_near} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $source
    toe_scan::drop_tie $old
    return
  }
  if {$driver ne ""} {
    $driver disconnect
    toe_scan::drop_tie [$driver getNet]
    set tie [$driver getInst]
    if {[llength [$tie getITerms]] && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
      set used 0
      foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $tie }
    }
  }
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_[string map {[ _ ] {}} $name]"]
  lassign [$inst_near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
}

# Remove a tie net and its cell once nothing reads it
proc toe_scan::drop_tie {net} {
  if {$net eq "" || $net eq "NULL"} return
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } else { incr loads }
  }
  if {$loads || [llength [$net getBTerms]]} return
  odb::dbNet_destroy $net
  if {$tie ne "" && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
  }
}

set block [ord::get_db_block]

# Scan flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set port [toe_scan::clock_port [toe_scan::pin_net $inst CLK]]
  if {$port ni {clk pclk}} {
    utl::error FLW 920 "scan_stitch: [$inst getName] is clocked from '$port', not clk or pclk"
  }
  dict lappend domains $port $inst
}

# Flops that feed exactly one other flop's D stay in order, so that a
# synchronizer's first stage is followed by its second and never ends a chain.
set follower [dict create]
set has_leader [dict create]
foreach port [dict keys $domains] {
  foreach inst [dict get $domains $port] {
    set q [toe_scan::pin_net $inst Q]
    if {$q eq "" || [llength [$q getITerms]] != 2 || [llength [$q getBTerms]]} continue
    foreach iterm [$q getITerms] {
      set next [$iterm getInst]
      if {$next eq $inst || [[$iterm getMTerm] getName] ne "D"} continue
      if {![string match sg13g2_sdf* [[$next getMaster] getName]]} continue
      if {[dict exists $has_leader [$next getName]]} continue
      if {[toe_scan::clock_port [toe_scan::pin_net $next CLK]] ne $port} continue
      dict set follower [$inst getName] $next
      dict set has_leader [$next getName] 1
    }
  }
}

# Segments ordered in a serpentine by rows of 50 um
set band [expr {50 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
proc toe_scan::serpentine {band segment} {
  lassign [[lindex $segment 0] getLocation] x y
  set row [expr {$y / $band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}
set chains {}
foreach {port count} {clk 7 pclk 1} {
  if {![dict exists $domains $port]} {
    utl::error FLW 921 "scan_stitch: no scan flop on $port"
  }
  set keyed {}
  foreach inst [dict get $domains $port] {
    if {[dict exists $has_leader [$inst getName]]} continue
    set segment [list $inst]
    while {[dict exists $follower [[lindex $segment end] getName]]} {
      lappend segment [dict get $follower [[lindex $segment end] getName]]
    }
    lappend keyed [list {*}[toe_scan::serpentine $band $segment] $segment]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set target [expr {int(ceil([llength [dict get $domains $port]] / double($count)))}]
  set chain {}
  set made 0
  foreach item $ordered {
    lappend chain {*}[lindex $item 2]
    if {[llength $chain] >= $target && $made < $count - 1} {
      lappend chains $chain
      set chain {}
      incr made
    }
  }
  lappend chains $chain
  for {incr made} {$made < $count} {incr made} { lappend chains {} }
}

# Stitch each chain from scan_in to scan_out
set scan_enable [toe_scan::port_net scan_en]
for {set index 0} {$index < 8} {incr index} {
  set chain [lindex $chains $index]
  if {![llength $chain]} {
    utl::error FLW 922 "scan_stitch: chain $index is empty"
  }
  set previous [toe_scan::port_net "scan_in\[$index\]"]
  foreach inst $chain {
    foreach pin {SCD SCE} {
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        toe_scan::drop_tie $old
      }
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [toe_scan::pin_net $inst Q]
  }
  toe_scan::drive_port "scan_out\[$index\]" $previous [lindex $chain end]
  puts "scan_stitch: chain $index [llength $chain] flops on [toe_scan::clock_port [toe_scan::pin_net [lindex $chain 0] CLK]]"
}
