# -----------------------------------------------------------------------------
# axi.sdc  AXI4 slave port budgets, north edge
# -----------------------------------------------------------------------------

set axi_inputs  [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]

# Electrical environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $axi_inputs
set_load 0.020 $axi_outputs

# Budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 3.3 $axi_inputs
set_input_delay  {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 3.3 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs
