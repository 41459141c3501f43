# Stawell-TOE targets from the specification (requirements of 2026-12-21)

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling; twice the first estimate of 31,000 cells as placed

[limits]
ir_drop_pct = 2                # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

# scan shift: both clocks at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]
optional = true                # absent if the APB flops shift on clk

# functional: core 137 MHz, APB 50 MHz asynchronous
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# port budgets, from the mean clock arrival at the port registers
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# throughput of the sustained workload run
[[goal]]
figure = "bench_tx_mbytes_per_s"
min = 1000

[[goal]]
figure = "bench_rx_mbytes_per_s"
min = 1000

[[goal]]
figure = "bench_header_interval_cycles"
max = 2.0

# outline at RTL freeze: 3:2 core at the starting utilization of 52%
# (1.484 mm2 of cells and macros at floorplan), with the 10 um core margin
[[goal]]
figure = "die_area_um2"
max = 2925000
