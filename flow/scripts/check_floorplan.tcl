# -----------------------------------------------------------------------------
# check_floorplan.tcl  floorplan, pin, layer and scan targets
# -----------------------------------------------------------------------------

namespace eval toe_floorplan {
  variable failures 0
}

proc toe_floorplan::result {ok message} {
  variable failures
  if {$ok} {
    puts "check_floorplan: pass  $message"
  } else {
    incr failures
    puts "check_floorplan: FAIL  $message"
  }
}

foreach name {FLOORPLAN_ODB PLACED_ODB} {
  if {![file exists $::env($name)]} {
    utl::error FLW 940 "check_floorplan: $::env($name) is missing"
  }
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# =============================================================================
# Outline and utilization
# =============================================================================
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_core [$floorplan_block getCoreArea]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE BLOCK} || [string match CORE* [$master getType]]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core_area [expr {double([$floorplan_core dx]) * [$floorplan_core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
toe_floorplan::result [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 3.0}] \
  [format "utilization at floorplan %.1f%% (target %s%% within 3 points)" $utilization $::env(CORE_UTILIZATION)]
odb::dbDatabase_destroy $floorplan_db

set aspect [expr {double([$core dx]) / [$core dy]}]
toe_floorplan::result [expr {abs($aspect / 1.5 - 1.0) <= 0.02}] \
  [format "core outline %.1f x %.1f um, width to height %.3f (3:2 within 2%%)" \
     [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $aspect]

# =============================================================================
# Macros, keep-outs and halos
# =============================================================================
source $::env(FLOW_SCRIPTS)/arrangements.tcl
set macros {}
set slots 0
set order_ok 1
foreach stack $toe_stack_list {
  set previous_top -1
  foreach level [lindex $stack 3] {
    set level_insts {}
    foreach pattern [lrange $level 1 end] {
      if {[catch {toe_find_macro $pattern} inst]} {
        toe_floorplan::result 0 "macro $pattern: $inst"
        set order_ok 0
        continue
      }
      lappend level_insts $inst
      lappend macros $inst
    }
    if {![llength $level_insts]} continue
    set level_low  [[[lindex $level_insts 0] getBBox] yMin]
    set level_high [[[lindex $level_insts 0] getBBox] yMax]
    foreach inst $level_insts {
      set level_low  [expr {min($level_low, [[$inst getBBox] yMin])}]
      set level_high [expr {max($level_high, [[$inst getBBox] yMax])}]
    }
    if {[llength $level_insts] == 2} {
      incr slots
      lassign $level_insts west east
      if {[[$west getBBox] xMax] > [[$east getBBox] xMin]} { set order_ok 0 }
    }
    if {$level_low < $previous_top} { set order_ok 0 }
    set previous_top $level_high
  }
}
toe_floorplan::result $order_ok "macro levels from the south in the $::env(MACRO_ARRANGEMENT) order"

# Pins on the edge that the arrangement faces to a channel
foreach pattern [dict keys $toe_facing] {
  if {[catch {toe_find_macro $pattern} inst]} continue
  set facing [dict get $toe_facing $pattern]
  set box [$inst getBBox]
  set facing_ok 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach shape [$iterm getGeometries] {
      set shape_box [lindex $shape 1]
      if {$facing eq "N" && [$shape_box yMin] < [$box yMax] - 2 * $dbu} { set facing_ok 0 }
      if {$facing eq "S" && [$shape_box yMax] > [$box yMin] + 2 * $dbu} { set facing_ok 0 }
    }
  }
  set edge [dict get {N north S south} $facing]
  toe_floorplan::result $facing_ok "[$inst getName] ([$inst getOrient]) has its pins on the $edge edge"
}

# West strip free of macros
set strip [expr {$::env(WEST_STRIP_UM) * $dbu}]
set strip_ok 1
foreach inst $macros {
  if {[[$inst getBBox] xMin] < [$core xMin] + $strip} { set strip_ok 0 }
}
toe_floorplan::result $strip_ok "west strip of $::env(WEST_STRIP_UM) um is free of macros"

# Halo: no row and no cell within the halo of a macro
set halo_x [expr {int($::env(MACRO_HALO_UM) * $dbu)}]
set halo_y $halo_x
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      lappend intruders "row [$row getName] in the halo of [$inst getName]"
    }
  }
}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] getType] eq "BLOCK" || ![$cell isPlaced]} continue
  set cell_box [$cell getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$cell_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$cell_box xMax] &&
        [$cell_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$cell_box yMax]} {
      lappend intruders "cell [$cell getName] in the halo of [$inst getName]"
    }
  }
}
toe_floorplan::result [expr {![llength $intruders]}] \
  "halo of $::env(MACRO_HALO_UM) um around each macro holds no row or cell ([llength $intruders] found)"
foreach line [lrange $intruders 0 4] { puts "  $line" }

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
toe_floorplan::result [expr {$soft >= $slots}] "$soft soft blockages in the slots between macros"

# =============================================================================
# Pins by edge and layer
# =============================================================================
set die_top   [$die yMax]
set die_right [$die xMax]
proc toe_floorplan::edge {box die} {
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  return inside
}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    axi_*   { set want_edge north; set want_layer Metal2 }
    phy_*   { set want_edge east;  set want_layer Metal3 }
    default { set want_edge west;  set want_layer Metal3 }
  }
  incr checked
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name has no pin shape"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge [toe_floorplan::edge $box $die]
      if {$edge ne $want_edge || $layer ne $want_layer} {
        lappend misplaced "$name on $edge $layer, not $want_edge $want_layer"
      }
      if {$want_edge eq "east" && [$box yMin] < $die_top - 700 * $dbu} {
        lappend misplaced "$name lies below the northern 700 um of the east edge"
      }
      if {$name eq "clk" && [$box yMax] > [$die yMin] + 100 * $dbu} {
        lappend misplaced "clk is more than 100 um from the southwest corner"
      }
    }
  }
}
toe_floorplan::result [expr {![llength $misplaced]}] "$checked signal pins on their edges and layers"
foreach line [lrange $misplaced 0 9] { puts "  $line" }

# Supply pins on TopMetal1 only
set supply_ok 1
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr supply_pins
      if {[[$box getTechLayer] getName] ne "TopMetal1"} { set supply_ok 0 }
    }
  }
}
toe_floorplan::result [expr {$supply_ok && $supply_pins > 0}] "$supply_pins supply pin shapes, all on TopMetal1"

# =============================================================================
# Routing layers
# =============================================================================
set top_signal [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set limit [$tech findLayer Metal5]
toe_floorplan::result [expr {[$top_signal getRoutingLevel] <= [$limit getRoutingLevel]}] \
  "signal routing from $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), at most Metal5"

set high_wires 0
set top_metal2 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      foreach sbox [$wire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > [$limit getRoutingLevel]} { incr high_wires }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
}
toe_floorplan::result [expr {$high_wires == 0}] "$high_wires signal wire segments above Metal5"
toe_floorplan::result [expr {$top_metal2 == 0}] "$top_metal2 shapes on TopMetal2"

# =============================================================================
# Scan chains
# =============================================================================
proc toe_floorplan::net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  return [$iterm getNet]
}

# Scan flops and scan outputs reached from a net, through buffers
proc toe_floorplan::scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [string match sg13g2_buf_* $master]} {
        lappend pending [toe_floorplan::net_of $inst X]
      }
    }
  }
  return $found
}

proc toe_floorplan::clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set pin [expr {[string match *gcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [toe_floorplan::net_of $driver $pin]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained 0
for {set index 0} {$index < 8} {incr index} {
  set want [expr {$index < 7 ? "clk" : "pclk"}]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    toe_floorplan::result 0 "scan_in\[$index\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set ending ""
  while {$length <= $scan_flops} {
    set loads [toe_floorplan::scan_loads $net]
    if {[llength $loads] != 1} {
      set ending "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set ending $object
      break
    }
    incr length
    set clock [toe_floorplan::clock_port [toe_floorplan::net_of $object CLK]]
    if {$clock ni $clocks} { lappend clocks $clock }
    set net [toe_floorplan::net_of $object Q]
  }
  incr chained $length
  toe_floorplan::result [expr {$ending eq "scan_out\[$index\]" && $clocks eq [list $want] && $length > 0}] \
    "chain $index: $length flops on [join $clocks {, }] to $ending (want $want)"
}
toe_floorplan::result [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the eight chains"

# =============================================================================
# Supply grid
# =============================================================================
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  toe_floorplan::result $ok "check_power_grid on $net"
}

# Metal5 stripes of the core grid, away from the SRAMs
foreach net {VDD VSS} {
  set stripes 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach sbox [$wire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal5"} continue
      if {[$sbox getDY] < $dbu || [$sbox getDX] < 100 * $dbu} continue
      set over_macro 0
      foreach inst $macros {
        set box [$inst getBBox]
        if {[$sbox xMin] < [$box xMax] && [$box xMin] < [$sbox xMax] &&
            [$sbox yMin] < [$box yMax] && [$box yMin] < [$sbox yMax]} { set over_macro 1 }
      }
      if {!$over_macro} { incr stripes }
    }
  }
  toe_floorplan::result [expr {$stripes > 0}] "$stripes Metal5 stripes of $net over the cell rows"
}

# =============================================================================
# Verdict
# =============================================================================
if {$toe_floorplan::failures} {
  puts "CHECK FLOORPLAN: FAIL ($toe_floorplan::failures)"
  exit 1
}
puts "CHECK FLOORPLAN: PASS"
