# -----------------------------------------------------------------------------
# crossings.sdc  clk and pclk crossings, asynchronous resets
# -----------------------------------------------------------------------------

# APB handshake between clk and pclk
# The request and acknowledge toggles cross through two-flop synchronizers,
# and the held address, write data and read data are stable for at least two
# cycles of the receiving clock before they are used. Every path between the
# domains is bounded to one core period, well inside that window.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The same crossings have no hold relation, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n presetn}]

# rst_n and presetn can fall and rise at any time and reach only their reset
# synchronizers. Each gets a zero delay on its own clock so that no input is
# left without one, and the bound of one period of clk below replaces the
# clocked check. The bound follows the mode: 7.299 ns in func, where the
# inputs reach only the synchronizers, and 40 ns in shift, where test_mode
# bypasses the synchronizers and rst_n reaches every register's reset pin
# (the test program holds rst_n released while the chains shift).
source /opt/signoff/sdc.tcl
set_input_delay 0.0 {*}[at_mean_arrival clk]  [get_ports rst_n]
set_input_delay 0.0 {*}[at_mean_arrival pclk] [get_ports presetn]
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The reset inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]
