# -----------------------------------------------------------------------------
# eco_timing.tcl  timing and electrical repair of the routed block
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_ODB)
set block [ord::get_db_block]

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(TOE_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

# Parasitics
# The sign-off command's own extraction of the routed block, one file for each
# corner, so that repair sees the slack that sign-off reports. Estimates at
# global route read the worst setup path 1.17 ns better (-0.153 against
# -1.327 ns at the slow corner).
proc toe_read_spef {} {
  set slow_spef $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $slow_spef] 1]
  read_spef -corner slow $slow_spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
  sta::set_path_divider /
}
toe_read_spef
puts "eco: before repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Cells and connections before repair
proc toe_cell_state {inst} {
  set box [$inst getBBox]
  return [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}
proc toe_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [toe_cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [toe_net_pins $net]
}

# Incremental routing
# Nets that repair changes are estimated from their placement, and every
# other net keeps its extracted parasitics, which are read again over the
# estimates. Estimates from a new global route of the routed block stopped
# repair_design with RSZ-0074, and without any estimate the changed nets had
# no wire at all, so that sign-off found more slew misses after the repair
# than before it. Every cell added from here on is routed at the end.
remove_fillers
estimate_parasitics -placement
toe_read_spef
global_route -start_incremental

# Names from the database may already escape their brackets
proc toe_pattern {name} {
  if {[string first "\\\[" $name] >= 0} { return $name }
  string map {[ \\[ ] \\]} $name
}
proc toe_centroid {pins} {
  set x_sum 0.0
  set y_sum 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $pins]
  return [list [expr {$x_sum / $count / $dbu}] [expr {$y_sum / $count / $dbu}]]
}
proc toe_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets [toe_pattern [$net getName]]]] {
    if {[get_property $pin direction] eq "input"} { lappend loads $pin }
  }
  return $loads
}
proc toe_by_height {pins} {
  lsort -command {apply {{a b} {
    expr {[lindex [[sta::sta_to_db_pin $a] getAvgXY] 2] < [lindex [[sta::sta_to_db_pin $b] getAvgXY] 2] ? -1 : 1}
  }}} $pins
}
set ::eco_buffers 0
proc toe_buffer {cell pins} {
  insert_buffer -buffer_cell $cell -load_pins $pins -location [toe_centroid $pins] \
    -buffer_name eco_buffer_$::eco_buffers -net_name eco_net_$::eco_buffers
  incr ::eco_buffers
}

# Clock sinks with slow edges, and clock nets over the fanout limit
# Where the tree builder hung a register or a macro on an upper net that runs
# around a macro, its clock pin saw slow edges (up to 0.45 ns at the slow
# corner, against 150 ps at the typical corner). Each such sink gets a buffer
# beside it. The root of the pclk tree drove 16 buffers, twice the library's
# fanout limit, so its loads are regrouped under buffers of eight.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [toe_loads $net]
  set slow {}
  foreach pin $loads {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    set sink [expr {[$master getType] eq "BLOCK" || [string match sg13g2_sdf* [$master getName]]}]
    if {$sink && [get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} { lappend slow $pin }
  }
  if {[llength $slow]} {
    toe_buffer sg13g2_buf_16 $slow
  } elseif {[llength $loads] > 8} {
    set sorted [toe_by_height $loads]
    for {set first 0} {$first < [llength $sorted]} {incr first 8} {
      toe_buffer sg13g2_buf_16 [lrange $sorted $first [expr {$first + 7}]]
    }
  }
}
puts "eco: $::eco_buffers clock buffers inserted"

# Macro inputs with slow edges
# The read-buffer write data reaches two macros in different channels, and the
# hold buffers in front of some inputs drive wires that run around a macro.
# Their edges at the macro pins reached 0.97 ns against a limit of 0.595 ns,
# and repair_design, which does not see the detour, left them. Each such pin
# gets a buffer of its own beside it.
set before $::eco_buffers
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach pin [get_pins -quiet -of_objects [get_cells [toe_pattern [$inst getName]]]] {
    if {[get_property $pin direction] ne "input"} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[get_property $pin slew_max] > $::env(ECO_MACRO_SLEW)} { toe_buffer sg13g2_buf_4 [list $pin] }
  }
}
puts "eco: [expr {$::eco_buffers - $before}] macro input buffers inserted"

# Input ports that meet logic with no buffer
# The scan inputs are joined to their chains after the flow has buffered its
# ports, so they drive the first flop of each chain directly. Each input
# port with a load other than a buffer or an antenna diode gets a buffer
# beside the port, which then drives all of its loads, the diodes that
# protect them included. The clock ports feed the trees. Stitching marks the
# scan inputs' nets as scan nets.
proc toe_port_loads {net} {
  set loads {}
  set bare 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_antenna* $master]} { set bare 1 }
    lappend loads [get_pins [toe_pattern "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  }
  if {$bare} { return $loads }
  return {}
}
set before $::eco_buffers
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads [toe_port_loads $net]
  if {![llength $loads]} continue
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  puts "eco: buffer for port [$bterm getName] ([llength $loads] loads)"
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -location $location \
    -buffer_name eco_buffer_$::eco_buffers -net_name eco_net_$::eco_buffers
  incr ::eco_buffers
}
puts "eco: [expr {$::eco_buffers - $before}] port buffers inserted"

# Parasitics again
# Without this, the repair that follows worked on estimates: the second
# round began its setup repair at +0.011 ns where the extraction read
# -0.509 ns, and left the APB read path missing by 0.389 ns. With the files
# read again after the insertions, a probe of that round began its setup
# repair at -0.509 ns. The nets added above keep their estimates.
toe_read_spef
puts "eco: after insertion"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair
# Hold buffers at the SRAM inputs slow their edges, so slew is repaired
# again after hold, and hold once more. Slew and capacitance are repaired to
# a margin, since the nets that change are estimated: a hold buffer that the
# estimate put at 300 fF read 322 fF once extracted.
set design_margins [list -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)]
repair_design {*}$design_margins -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_design {*}$design_margins -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Hold buffers go on estimated nets, and in the release run at 9bb8ef8 one of
# them (a sg13g2_buf_1) read 346 fF once extracted against its limit of
# 300 fF. Capacitance is therefore repaired once more to a wider margin. That
# repair took 8 ps of hold from an SRAM data input in the run at 146a960, so hold
# is repaired after it with sg13g2_buf_1 left out, since every larger buffer
# is allowed 600 fF.
repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_FINAL_CAP_MARGIN) -verbose
set_dont_use sg13g2_buf_1
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
unset_dont_use sg13g2_buf_1

# A driver still over its capacitance limit is sized up one step. The last
# hold repair left a hold buffer at 301 fF against 300, which repair_design
# counted but did not mend.
sta::redirect_string_begin
report_check_types -max_capacitance -violators -digits 3
set cap_report [sta::redirect_string_end]
foreach line [split $cap_report "\n"] {
  if {![regexp {^(\S+)/\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} continue
  set larger ""
  foreach cell [get_lib_cells ${family}_*] {
    set candidate [get_name $cell]
    if {[regexp "^${family}_(\[0-9\]+)\$" $candidate -> size] && $size > $drive &&
        ($larger eq "" || $size < [lindex $larger 0])} {
      set larger [list $size $candidate]
    }
  }
  if {$larger eq ""} continue
  replace_cell [sta::find_instance $name] [lindex $larger 1]
  puts "eco: $name sized up from $master to [lindex $larger 1] for capacitance"
}
puts "eco: after repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
detailed_placement
check_placement -verbose

# Wires of every net whose cells changed or moved
# The router keeps the wires of the other nets.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [toe_cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [toe_net_pins $net]} {
    dict set changed_nets $name 1
  }
}
set destroyed 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} { incr added }
}
puts "eco: $added cells added, [dict size $changed_nets] nets changed, $destroyed wires removed"

# Routing of the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
proc toe_detailed_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1
}
toe_detailed_route

# Antennas
# Diodes and the routes to them are repaired until check_antennas finds no
# net, as the stock flow does after its detailed route. In the release 1.1
# run one pass of repair_antennas left three Metal3 nets over the ratio,
# which check_antennas reported and the sign-off command failed. A round
# that still finds a net after ECO_ANTENNA_ROUNDS passes stops here.
set antenna_round 0
while {[set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]]} {
  if {$antenna_round >= $::env(ECO_ANTENNA_ROUNDS)} {
    error "eco: $antenna_nets antenna nets left after $antenna_round repair passes"
  }
  incr antenna_round
  puts "eco: antenna repair pass $antenna_round for $antenna_nets nets"
  repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
  toe_detailed_route
}
puts "eco: no antenna nets after $antenna_round repair passes"

# Fill and supplies
# In the last round, filler cells away from the logic become decap cells,
# which carry more Activ (decaps.tcl).
filler_placement $::env(FILL_CELLS)
if {[info exists ::env(ECO_DENSITY_FILL)] && $::env(ECO_DENSITY_FILL)} {
  source $::env(FLOW_SCRIPTS)/decaps.tcl
  puts "eco: [toe_place_decaps] filler cells replaced by decap cells"
}
global_connect
check_placement -verbose

# TopMetal1 density fill, in the last round only
# Only TopMetal1 is filled here (ECO_FILL_RULES). Metal1 to Metal5 get their
# filler in the GDS (density_fill.py), kept away from signal and clock wires,
# because the extractor reads no fill shape of the database either.
if {[info exists ::env(ECO_DENSITY_FILL)] && $::env(ECO_DENSITY_FILL)} {
  density_fill -rules $::env(ECO_FILL_RULES)
  set layers [lsort -unique [lmap fill [[ord::get_db_block] getFills] {[$fill getTechLayer] getName}]]
  if {$layers ne "TopMetal1"} { error "eco: fill on $layers, expected TopMetal1 only" }
  puts "eco: [llength [[ord::get_db_block] getFills]] fill shapes on $layers"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
