# -----------------------------------------------------------------------------
# route_adjust.tcl  per-layer capacity for global routing
# -----------------------------------------------------------------------------

# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve.
# With the macros in one column at the west edge, these left no overflow at
# detailed placement with three quarters of the capacity unused.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Passages beside the SRAM rows
# Only the row arrangements have them. A stack leaves the middle of the core
# open, and there these regions only lowered the reserve of cell rows.
# The SRAMs block Metal2 to Metal4 over their whole area, so every vertical
# route between the channels and the north band passes west of a row, in the
# slot between its two macros, or east of it. These passages carry few cell
# pins, so they get nearly their full capacity.
source $::env(FLOW_SCRIPTS)/arrangements.tcl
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

if {![dict exists $toe_arrangements $::env(MACRO_ARRANGEMENT)]} { set passages {} }
foreach passage $passages {
  set box {}
  foreach value $passage { lappend box [expr {$value / $dbu}] }
  puts "passage [format {%.1f %.1f %.1f %.1f} {*}$box]"
  set_global_routing_region_adjustment $box -layer Metal2 -adjustment 0.10
  set_global_routing_region_adjustment $box -layer Metal4 -adjustment 0.05
}

# Clock trunk
# Every clock net that drives only buffers and clock gates is part of the trunk
# or the upper tree, and gets double width and spacing. The leaf nets keep the
# default rule, since each has up to eight register pins to reach.
create_ndr -name clock_trunk -width 2X -spacing 2X
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_*lgcp_* [$master getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock_trunk rule on $trunk_nets nets"
