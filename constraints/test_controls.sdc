# -----------------------------------------------------------------------------
# test_controls.sdc  scan_en and test_mode timed as live inputs
# -----------------------------------------------------------------------------

# The implementation flow leaves the test controls free instead of holding
# them by case analysis, so that repair sees the shift paths.
set test_inputs [get_ports {scan_en test_mode}]
set test_budget [expr {0.25 * [get_property [get_clocks clk] period]}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs

# The test controls change only between shift and capture, while the tester
# holds the clocks, and shift runs at 40 ns. Their paths get five core cycles
# (36.5 ns) for setup, and hold stays at the launch edge.
set_multicycle_path -setup 5 -from $test_inputs
set_multicycle_path -hold 4 -from $test_inputs
