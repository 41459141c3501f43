# -----------------------------------------------------------------------------
# clocks_shift.sdc  scan shift clocks, both at 25 MHz
# -----------------------------------------------------------------------------

# Clocks
create_clock -name clk  -period 40.000 [get_ports clk]
create_clock -name pclk -period 40.000 [get_ports pclk]

# The chip's clock buffers end at the block pins
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]

# Uncertainty
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
