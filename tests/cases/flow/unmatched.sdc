# -----------------------------------------------------------------------------
# unmatched.sdc  a budget on a port that the block does not have
# -----------------------------------------------------------------------------

set_input_delay -clock clk -max 3.3 [get_ports axi_awuser*]
