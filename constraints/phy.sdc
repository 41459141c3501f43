# -----------------------------------------------------------------------------
# phy.sdc  PHY packet port budgets, east edge
# -----------------------------------------------------------------------------

set phy_inputs  [get_ports phy_* -filter "direction == input"]
set phy_outputs [get_ports phy_* -filter "direction == output"]

# Electrical environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $phy_inputs
set_load 0.010 $phy_outputs

# Budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 2.9 $phy_inputs
set_input_delay  {*}$outside -min 0.0 $phy_inputs
set_output_delay {*}$outside -max 2.9 $phy_outputs
set_output_delay {*}$outside -min 0.0 $phy_outputs
