# -----------------------------------------------------------------------------
# write_handoff_netlist.tcl  power netlist and port loads for hand-off
# -----------------------------------------------------------------------------

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Netlist with VDD and VSS, for the chip's LVS
write_verilog -include_pwr_gnd $::env(HANDOFF_PWR_NETLIST)

# Cell pins on each signal port's net, for the abstract's antenna values
set out [open $::env(HANDOFF_PORT_PINS) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[[$iterm getInst] getMaster] getName]:[[$iterm getMTerm] getName]"
  }
  puts $out "[$bterm getName]\t[$bterm getIoType]\t[join $pins { }]"
}
close $out
puts "netlist written: $::env(HANDOFF_PWR_NETLIST)"
