# -----------------------------------------------------------------------------
# trace_path.tcl  worst setup paths with their nets, for tracing to RTL
# -----------------------------------------------------------------------------
# Environment: REPORT_ODB (in RESULTS_DIR), TRACE_SPEF (slow corner),
# TRACE_FROM (optional startpoint pattern), TRACE_COUNT (default 3).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)

source [file join $::env(TOE_PROJECT_ROOT) flow scripts read_mode_sdc.tcl]
read_mode_sdc func

set spef $::env(TRACE_SPEF)
if {![file readable $spef] || [catch {read_spef $spef} message]} {
  puts "TRACE FAIL  no readable SPEF '$spef'"
  exit 1
}

set count [expr {[info exists ::env(TRACE_COUNT)] ? $::env(TRACE_COUNT) : 3}]
set from  [expr {[info exists ::env(TRACE_FROM)] ? $::env(TRACE_FROM) : ""}]

# Distinct endpoints, worst first
if {$from eq ""} {
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -fields {net fanout cap slew} -digits 3
} else {
  report_checks -path_delay max -from [get_pins -hierarchical $from] -group_path_count $count \
    -endpoint_path_count 1 -fields {net fanout cap slew} -digits 3
}

# Registers in the fanin of each stage of the worst path, by name, so that
# each stage can be matched to its RTL signal
set path_ends [expr {$from eq "" ? [find_timing_paths -path_delay max] \
                                 : [find_timing_paths -path_delay max -from [get_pins -hierarchical $from]]}]
set path_end [lindex $path_ends 0]
puts "\nfanin registers of each stage, worst path to [get_full_name [get_property $path_end endpoint]]"
foreach point [get_property $path_end points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output"} { continue }
  set names {}
  foreach start [get_fanin -to $pin -startpoints_only -trace_arcs all] {
    set name [get_full_name $start]
    regsub {\$_[A-Z0-9_]+_(/[A-Z_]+)?$} $name {} name
    regsub {/[A-Z_]+$} $name {} name
    regsub {\[[0-9]+\]$} $name {[*]} name
    if {[lsearch -exact $names $name] < 0} { lappend names $name }
  }
  set shown [lrange [lsort $names] 0 11]
  set more [expr {[llength $names] > 12 ? " (+[expr {[llength $names] - 12}])" : ""}]
  puts [format "%8.3f  %-28s %s%s" [get_property $point arrival] [get_full_name $pin] [join $shown " "] $more]
}
