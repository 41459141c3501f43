# -----------------------------------------------------------------------------
# outline_square.tcl  database with its core cut to a square
# -----------------------------------------------------------------------------

read_db $::env(CASE_ODB_IN)
set block [ord::get_db_block]
set core  [$block getCoreArea]

# Width cut to the height: the outline becomes 1:1 and the same cells fill a
# third less core
set side [$core dy]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMin] + $side}] [$core yMax]]
set core [$block getCoreArea]
puts "outline_square: core [$core dx] x [$core dy] database units"

file mkdir [file dirname $::env(CASE_ODB_OUT)]
write_db $::env(CASE_ODB_OUT)
