# -----------------------------------------------------------------------------
# post_global_place.tcl  capture flops, scan chains and checks
# -----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/capture_flops.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/check_placed.tcl
