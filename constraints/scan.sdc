# -----------------------------------------------------------------------------
# scan.sdc  scan port budgets, west edge
# -----------------------------------------------------------------------------

set scan_clk_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Electrical environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_in[*] scan_en test_mode}]
set_load 0.020 [get_ports {scan_out[*]}]

# The tester reaches the block through pads and the chip's scan routing, which
# take at most a quarter of the clock period on each side of the block.
set scan_budget_clk  [expr {0.25 * [get_property [get_clocks clk] period]}]
set scan_budget_pclk [expr {0.25 * [get_property [get_clocks pclk] period]}]

# Chains 0 to 6 shift on clk and chain 7 on pclk
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $scan_budget_clk $scan_clk_inputs
set_input_delay  {*}$outside -min 0.0 $scan_clk_inputs
set_output_delay {*}$outside -max $scan_budget_clk $scan_clk_outputs
set_output_delay {*}$outside -min 0.0 $scan_clk_outputs
set outside [at_mean_arrival pclk]
set_input_delay  {*}$outside -max $scan_budget_pclk [get_ports {scan_in[7]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max $scan_budget_pclk [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]
