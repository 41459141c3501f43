# -----------------------------------------------------------------------------
# clock_stats.tcl  clk tree cells, gated flops and clock power
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)

set clock_port  clk
set corner_name [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]

# Constraints and parasitics
set ::clock_tree_built 1
set list_file [open [file join $::env(TOE_PROJECT_ROOT) constraints func.list]]
foreach sdc [split [string trim [read $list_file]] "\n"] {
  read_sdc [file join $::env(TOE_PROJECT_ROOT) $sdc]
}
close $list_file
set_propagated_clock [all_clocks]

if {[get_scenes] ne [list $corner_name]} {
  puts "CLOCK FAIL  needs exactly corner $corner_name loaded, found: [get_scenes]"
  exit 1
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef eq "" || ![file readable $spef] || [file size $spef] == 0} {
  puts "CLOCK FAIL  no readable SPEF: '$spef'"
  exit 1
}
if {[catch {read_spef -corner $corner_name $spef} message]} {
  puts "CLOCK FAIL  read_spef $spef: $message"
  exit 1
}
puts "clock stats: $::env(REPORT_ODB), clock port $clock_port, corner $corner_name, [file tail $spef]"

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

proc is_function {master property} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  expr {$cell ne "" && [get_property $cell $property]}
}

# Inverters without a load are the tree builder's dummy loads
set queue [list [list [[$block findBTerm $clock_port] getNet] 0]]
set seen  [dict create]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net gated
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
      continue
    } elseif {[is_function $master is_buffer] || [is_function $master is_inverter]} {
      if {![llength $loads]} {
        incr dummies
        set dummy_area [expr {$dummy_area + [cell_area $inst]}]
        continue
      } elseif {[is_function $master is_buffer]} {
        incr buffers
      } else {
        incr inverters
      }
    } elseif {[string match *lgcp* $name]} {
      incr gates
      set loads [lmap load $loads { list $load 1 }]
    } elseif {[string match sg13g2_*df* $name]} {
      if {$gated} { incr flops_gated } else { incr flops_free }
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
      if {[llength $load] == 2} { lappend queue $load } else { lappend queue [list $load $gated] }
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

# Power by group
# Activities are the tool defaults (inputs 0.1), not a workload.
report_power -corner $corner_name
set power [sta::design_power $corner_name]
set total [lindex $power 3]
set clock [lindex $power 15]
puts [format "clock power         %.2f mW of %.2f mW (%.1f%%)" \
  [expr {$clock * 1e3}] [expr {$total * 1e3}] [expr {100.0 * $clock / $total}]]
exit 0
