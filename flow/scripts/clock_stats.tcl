# -----------------------------------------------------------------------------
# clock_stats.tcl  clk tree cells, gated flops and clock power
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)

set clock_port  clk
set corner_name [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]

# Constraints and parasitics
source [file join $::env(TOE_PROJECT_ROOT) flow scripts read_mode_sdc.tcl]
read_mode_sdc func

if {[get_scenes] ne [list $corner_name]} {
  puts "CLOCK FAIL  needs exactly corner $corner_name loaded, found: [get_scenes]"
  exit 1
}

# A routed database takes the sign-off extraction of its corner (CLOCK_SPEF),
# a placed one the flow's placement estimate (CLOCK_PARASITICS=placement).
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "spef"}]
if {$parasitics eq "placement"} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  set source "placement estimate"
} else {
  set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
  if {$spef eq "" || ![file readable $spef] || [file size $spef] == 0} {
    puts "CLOCK FAIL  no readable SPEF: '$spef'"
    exit 1
  }
  if {[catch {read_spef -corner $corner_name $spef} message]} {
    puts "CLOCK FAIL  read_spef $spef: $message"
    exit 1
  }
  set source [file tail $spef]
}
puts "clock stats: $::env(REPORT_ODB), clock port $clock_port, corner $corner_name, $source"

# Walk the tree from the port
# Buffers and inverters pass the clock on, as do clock gates (GCLK). Every
# other load is a sink.
set block       [ord::get_db_block]
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
set buffers     0
set inverters   0
set dummies     0
set gates       0
set tree_area   0.0
set dummy_area  0.0
set flops_free  0
set flops_gated 0
set latches     0
set macros      0
set others      {}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# Names from the database may already escape their brackets
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[string first "\\\[" $name] < 0} { set name [string map {[ \\[ ] \\]} $name] }
  get_pins -quiet $name
}

proc is_function {master property} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  expr {$cell ne "" && [get_property $cell $property]}
}

# Inverters without a load are the tree builder's dummy loads
set queue [list [list [[$block findBTerm $clock_port] getNet] 0 0]]
set seen  [dict create]
set tree_buffers {}
set sink_pins {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net gated level
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set name   [$master getName]
    set loads  {}
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend loads [$term getNet] }
    }
    if {[$master getType] eq "BLOCK"} {
      incr macros
      lappend sink_pins $iterm
      continue
    } elseif {[is_function $master is_buffer] || [is_function $master is_inverter]} {
      if {![llength $loads]} {
        incr dummies
        set dummy_area [expr {$dummy_area + [cell_area $inst]}]
        continue
      } elseif {[is_function $master is_buffer]} {
        incr buffers
        lappend tree_buffers [list $inst $name [expr {$level + 1}] [lindex $loads 0]]
      } else {
        incr inverters
      }
    } elseif {[string match *lgcp* $name]} {
      incr gates
      set loads [lmap load $loads { list $load 1 }]
      lappend sink_pins $iterm
    } elseif {[string match sg13g2_*df* $name]} {
      if {$gated} { incr flops_gated } else { incr flops_free }
      lappend sink_pins $iterm
      continue
    } elseif {[string match sg13g2_dl* $name]} {
      incr latches
      continue
    } else {
      lappend others "[$inst getName] ($name)"
      continue
    }
    set tree_area [expr {$tree_area + [cell_area $inst]}]
    foreach load $loads {
      if {[llength $load] == 2} {
        lappend queue [list {*}$load [expr {$level + 1}]]
      } else {
        lappend queue [list $load $gated [expr {$level + 1}]]
      }
    }
  }
}

set core_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} { set core_area [expr {$core_area + [cell_area $inst]}] }
}
set flops [expr {$flops_free + $flops_gated}]
puts [format "tree buffers        %6d" $buffers]
puts [format "tree inverters      %6d  and %d dummy loads" $inverters $dummies]
puts [format "clock gates         %6d" $gates]
puts [format "tree area           %9.1f um2  %.2f%% of standard cells (%.0f um2), dummy loads %.1f um2" \
  $tree_area [expr {100.0 * $tree_area / $core_area}] $core_area $dummy_area]
puts [format "flops               %6d  behind a gate %d (%.1f%%)" \
  $flops $flops_gated [expr {$flops ? 100.0 * $flops_gated / $flops : 0}]]
puts [format "latches             %6d" $latches]
puts [format "macro clock pins    %6d" $macros]
puts "other clock loads   [llength $others] [lrange $others 0 4]"

# Buffers by cell and by level
set by_cell  [dict create]
set by_level [dict create]
foreach buffer $tree_buffers {
  lassign $buffer inst name level
  dict incr by_cell $name
  dict update by_level $level cells { dict incr cells $name }
}
foreach name [lsort -dictionary [dict keys $by_cell]] {
  puts [format "buffers %-16s %6d" $name [dict get $by_cell $name]]
}
foreach level [lsort -integer [dict keys $by_level]] {
  puts "level $level  [dict get $by_level $level]"
}

# Leaf buffers, those driving sinks only
# Diameter is the half perimeter of the pins of the leaf net.
set leaf_fanouts   {}
set leaf_diameters {}
set leaf_slews     {}
foreach buffer $tree_buffers {
  lassign $buffer inst name level net
  set sinks 0
  set inner 0
  set x_values {}
  set y_values {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set load_name [[$load getMaster] getName]
    if {[string match sg13g2_*df* $load_name] || [[$load getMaster] getType] eq "BLOCK"} {
      incr sinks
    } elseif {[string match sg13g2_buf* $load_name] || [string match *lgcp* $load_name]} {
      incr inner
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend x_values [expr {$x / double($dbu)}]
      lappend y_values [expr {$y / double($dbu)}]
    }
  }
  if {$inner || !$sinks} continue
  set x_values [lsort -real $x_values]
  set y_values [lsort -real $y_values]
  lappend leaf_fanouts $sinks
  lappend leaf_diameters [expr {[lindex $x_values end] - [lindex $x_values 0] + [lindex $y_values end] - [lindex $y_values 0]}]
  lappend leaf_slews [get_property [sta_pin [$net getFirstOutput]] slew_max]
}

proc spread {values} {
  set values [lsort -real $values]
  set count  [llength $values]
  if {!$count} { return "none" }
  format "min %.3g  10%% %.3g  median %.3g  90%% %.3g  max %.3g" [lindex $values 0] \
    [lindex $values [expr {$count / 10}]] [lindex $values [expr {$count / 2}]] \
    [lindex $values [expr {$count * 9 / 10}]] [lindex $values end]
}
puts "leaf buffers        [llength $leaf_fanouts]"
puts "leaf fanout         [spread $leaf_fanouts]"
puts "leaf diameter um    [spread $leaf_diameters]"
puts "leaf output slew ns [spread $leaf_slews]"

# Slew at the sinks
set worst_slew 0.0
set worst_pin  ""
set slews {}
foreach iterm $sink_pins {
  set pin [sta_pin $iterm]
  set slew [get_property $pin slew_max]
  lappend slews $slew
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  [get_full_name $pin]
  }
}
set over [llength [lmap slew $slews { expr {$slew > 0.15 ? 1 : [continue]} }]]
puts [format "sink slew           %.3f ns worst at %s, %d sinks over 0.150 ns" $worst_slew $worst_pin $over]
puts "sink slew ns        [spread $slews]"

# Flops per 100 um tile
set tiles [dict create]
foreach iterm $sink_pins {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  lassign [$inst getLocation] x y
  dict incr tiles "[expr {$x / (100 * $dbu)}],[expr {$y / (100 * $dbu)}]"
}
puts "flops per tile      [spread [dict values $tiles]] over [dict size $tiles] tiles"

# Clock wire length by layer
# Every net marked CLOCK (the clk and pclk trees), from the detailed routes of
# a routed database; a placed database has none, so it is left out there.
if {$parasitics ne "placement"} {
  set clock_nets {}
  foreach net [$block getNets] {
    # The report looks names up as patterns, which must not carry the
    # database's escapes
    if {[$net getSigType] eq "CLOCK"} { lappend clock_nets [string map {\\ {}} [$net getName]] }
  }
  set wire_file $::env(REPORTS_DIR)/clock_wire_[file rootname $::env(REPORT_ODB)].txt
  report_wire_length -net $clock_nets -detailed_route -verbose -file $wire_file
  set stream [open $wire_file]
  set header [split [string trim [gets $stream]]]
  set totals [dict create]
  set routed 0
  while {[gets $stream line] >= 0} {
    set fields [split [string trim $line]]
    if {[lindex $fields 0] ne "drt:"} continue
    incr routed
    foreach name [lrange $header 2 end] value [lrange $fields 2 end] {
      if {![string match *_wl $name] || $name eq "total_wl"} continue
      set layer [string range $name 0 end-3]
      if {![dict exists $totals $layer]} { dict set totals $layer 0.0 }
      dict set totals $layer [expr {[dict get $totals $layer] + $value}]
    }
  }
  close $stream
  if {$routed != [llength $clock_nets]} {
    puts "CLOCK FAIL  wire length read for $routed of [llength $clock_nets] clock nets"
    exit 1
  }
  set line "clock wire um        "
  set sum 0.0
  dict for {layer length} $totals {
    append line [format " %s %.0f" $layer $length]
    set sum [expr {$sum + $length}]
  }
  puts [format "%s, total %.0f over %d nets" $line $sum $routed]
}

# Power by group
# Activities are the tool defaults (inputs 0.1), not a workload.
report_power -corner $corner_name
set power [sta::design_power $corner_name]
set total [lindex $power 3]
set clock [lindex $power 15]
puts [format "clock power         %.2f mW of %.2f mW (%.1f%%)" \
  [expr {$clock * 1e3}] [expr {$total * 1e3}] [expr {100.0 * $clock / $total}]]
exit 0
