# -----------------------------------------------------------------------------
# scan_replace.tcl  swap flops for their scan twins
# -----------------------------------------------------------------------------

# Runs before the power grid, because scan_replace fails on this platform once
# the grid is built. The restricted library leaves only the drive-2 scan flops.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
puts "scan_replace: $scan scan flops, $plain plain flops"
if {$plain > 0} {
  utl::error FLW 902 "scan_replace left $plain flops without a scan twin"
}
