# -----------------------------------------------------------------------------
# irq.sdc  interrupt output budget, west edge, clk domain
# -----------------------------------------------------------------------------

set_load 0.020 [get_ports irq]

# The interrupt controller samples irq on clk at the DSP boundary like an AXI
# response, so it gets the AXI output budget of 3.3 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max 3.3 [get_ports irq]
set_output_delay {*}$outside -min 0.0 [get_ports irq]
