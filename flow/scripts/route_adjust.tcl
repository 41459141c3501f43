# -----------------------------------------------------------------------------
# route_adjust.tcl  per-layer capacity for global routing
# -----------------------------------------------------------------------------

# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve.
# The reserves of 0.65, 0.5 and 0.15 left three times the overflow of these.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# Passages beside the SRAM rows
# The SRAMs block Metal2 to Metal4 over their whole area, so every vertical
# route between the channels and the north band passes west of a row, in the
# slot between its two macros, or east of it. These passages carry few cell
# pins, so they get nearly their full capacity.
set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set passage_east_um 60

set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}
set rows [lsort -integer -index 0 $rows]

set groups {}
foreach macro $rows {
  lassign $macro y_low y_high
  set placed 0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [lindex $groups $i] group_low group_high
    if {$y_low < $group_high && $y_high > $group_low} {
      lset groups $i [list [expr {min($group_low, $y_low)}] [expr {max($group_high, $y_high)}] \
        {*}[lrange [lindex $groups $i] 2 end] [lrange $macro 2 3]]
      set placed 1
      break
    }
  }
  if {!$placed} { lappend groups [list $y_low $y_high [lrange $macro 2 3]] }
}

set passages {}
foreach group $groups {
  set y_low  [lindex $group 0]
  set y_high [lindex $group 1]
  set spans  [lsort -integer -index 0 [lrange $group 2 end]]
  set x [$core xMin]
  foreach span $spans {
    lassign $span x_low x_high
    if {$x_low > $x} { lappend passages [list $x $y_low $x_low $y_high] }
    set x [expr {max($x, $x_high)}]
  }
  lappend passages [list $x $y_low [expr {min([$core xMax], $x + $passage_east_um * $dbu)}] $y_high]
}

foreach passage $passages {
  set box {}
  foreach value $passage { lappend box [expr {$value / $dbu}] }
  puts "passage [format {%.1f %.1f %.1f %.1f} {*}$box]"
  set_global_routing_region_adjustment $box -layer Metal2 -adjustment 0.10
  set_global_routing_region_adjustment $box -layer Metal4 -adjustment 0.05
}

# Clock nets without wide rules
# The tree's non-default rules take two to three tracks for each clock net,
# and the passages are the scarcest routing of the block.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rules removed from $ndr_nets nets"
