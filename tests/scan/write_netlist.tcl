# -----------------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of a database
# -----------------------------------------------------------------------------

if {![file exists $::env(SCAN_ODB)]} {
  puts "SCAN FAIL: no database $::env(SCAN_ODB)"
  exit 1
}
read_db $::env(SCAN_ODB)
file mkdir [file dirname $::env(SCAN_NETLIST)]
write_verilog $::env(SCAN_NETLIST)
