# -----------------------------------------------------------------------------
# check_placed.tcl  constraint, macro and supply checks after placement
# -----------------------------------------------------------------------------

namespace eval toe_check {
  variable failures {}
}

proc toe_check::fail {message} {
  variable failures
  lappend failures $message
  puts "check_placed: FAIL $message"
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# =============================================================================
# Timing setup
# =============================================================================

# check_setup reports unconstrained endpoints, inputs without delays,
# unclocked registers, loops and multiply clocked registers.
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  toe_check::fail "check_setup is not clean"
}

# =============================================================================
# Constraints that match nothing
# =============================================================================

# Every object query of the flow's constraint files must find something.
# The queries are wrapped while the files are read again in order.
set toe_check::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::toe_check::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::toe_check::original_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::toe_check::unmatched "COMMAND $args"
    }
    return $found
  }]
}
set list_file [open $::env(SDC_LIST)]
set sdc_files [split [string trim [read $list_file]] "\n"]
close $list_file
foreach sdc $sdc_files {
  set path [file join $::env(TOE_PROJECT_ROOT) $sdc]
  set toe_check::unmatched {}
  if {[catch {source $path} message]} {
    toe_check::fail "$sdc does not read: $message"
  }
  foreach query $toe_check::unmatched {
    toe_check::fail "$sdc: $query matches nothing"
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::toe_check::original_$command ::$command
}

# =============================================================================
# Macros
# =============================================================================
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    toe_check::fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    toe_check::fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    toe_check::fail "macro $name at ($x, $y) is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      toe_check::fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# =============================================================================
# Supply pins
# =============================================================================

# Every supply pin of every instance is on a supply net, once the global
# connections have been applied to the cells that placement added
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr open_pins
      if {$open_pins <= 10} {
        toe_check::fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_pins > 10} {
  toe_check::fail "[expr {$open_pins - 10}] more supply pins are unconnected"
}

# Every macro supply pin is reached by a via of its own net
proc toe_check::via_boxes {net} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach sbox [$wire getWires] {
      if {[$sbox isVia]} { lappend boxes $sbox }
    }
  }
  return $boxes
}
set supply_vias [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    dict set supply_vias [$net getName] [toe_check::via_boxes $net]
  }
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set reached 0
    foreach shape [$iterm getGeometries] {
      set rect [lindex $shape 1]
      foreach via [dict get $supply_vias [$net getName]] {
        if {[$via xMin] < [$rect xMax] && [$rect xMin] < [$via xMax] &&
            [$via yMin] < [$rect yMax] && [$rect yMin] < [$via yMax]} {
          set reached 1
          break
        }
      }
      if {$reached} break
    }
    if {!$reached} {
      toe_check::fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no via to the grid"
    }
  }
}

# =============================================================================
# Verdict
# =============================================================================
if {[llength $toe_check::failures]} {
  utl::error FLW 930 "check_placed: [llength $toe_check::failures] failures"
}
puts "check_placed: PASS"
