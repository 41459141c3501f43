# -----------------------------------------------------------------------------
# hold_renamed.tcl  placed design with buffers named as hold buffers
# -----------------------------------------------------------------------------

read_db $::env(CASE_ODB_IN)
set block [ord::get_db_block]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# Buffers renamed in order until they reach the share under test, then other
# gates if the buffers alone are too few. The report judges by name.
set target [expr {$cell_area * $::env(CASE_SHARE) / 100.0}]
set renamed_area 0.0
set index 0
foreach pattern {sg13g2_buf_* sg13g2_*} {
  foreach inst [$block getInsts] {
    if {$renamed_area >= $target} break
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match sg13g2_*df* [$master getName]]} continue
    if {![string match $pattern [$master getName]] || [regexp {^hold[0-9]+$} [$inst getName]]} continue
    if {![$inst rename "hold[incr index]"]} {
      puts "hold_renamed: [$inst getName] could not be renamed"
      exit 1
    }
    set renamed_area [expr {$renamed_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {$renamed_area < $target} {
  puts "hold_renamed: the gates make only [format %.2f [expr {100.0 * $renamed_area / $cell_area}]]% of cell area"
  exit 1
}
puts [format "hold_renamed: %d cells renamed, %.2f%% of cell area" $index [expr {100.0 * $renamed_area / $cell_area}]]

file mkdir [file dirname $::env(CASE_ODB_OUT)]
write_db $::env(CASE_ODB_OUT)
