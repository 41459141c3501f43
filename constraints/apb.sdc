# -----------------------------------------------------------------------------
# apb.sdc  APB slave port budgets, west edge, pclk domain
# -----------------------------------------------------------------------------

set apb_inputs  [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]

# Electrical environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $apb_inputs
set_load 0.020 $apb_outputs

# Budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pclk]
set_input_delay  {*}$outside -max 10.0 $apb_inputs
set_input_delay  {*}$outside -min 0.0  $apb_inputs
set_output_delay {*}$outside -max 10.0 $apb_outputs
set_output_delay {*}$outside -min 0.0  $apb_outputs
