# -----------------------------------------------------------------------------
# pre_floorplan.tcl  netlist cleanup before the core is sized
# -----------------------------------------------------------------------------

# ABC's buffers and the plain flops would size the core from a netlist that
# placement never sees. Removing the buffers and swapping the flops for their
# scan twins first lets CORE_UTILIZATION apply to the scan netlist.
remove_buffers
source $::env(FLOW_SCRIPTS)/scan_replace.tcl
