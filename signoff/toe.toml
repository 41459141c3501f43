# -----------------------------------------------------------------------------
# toe.toml  sign-off configuration of the toe block
# -----------------------------------------------------------------------------

include = "signoff/toe.limits.toml"
design  = "design.json"

# The final database is that of the timing ECO on the routed base variant
[vars]
variant = "eco"
sram    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

[files]
synth = "build/flow/results/ihp-sg13g2/toe/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/toe/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/toe/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/clocks_func.sdc", "constraints/case_func.sdc", "constraints/axi.sdc",
        "constraints/phy.sdc", "constraints/apb.sdc", "constraints/irq.sdc",
        "constraints/scan.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clocks_shift.sdc", "constraints/case_shift.sdc", "constraints/axi.sdc",
        "constraints/phy.sdc", "constraints/apb.sdc", "constraints/irq.sdc",
        "constraints/scan.sdc", "constraints/crossings.sdc"]

# Corners, on the restricted standard-cell views that the flow reads
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = "build/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = "build/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = "build/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Memories, on the kit's views that the flow reads
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[macro.lib]
slow    = "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[macro.lib]
slow    = "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[macro.lib]
slow    = "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_toggle", "u_apb.acknowledge_toggle", "u_apb.bridge_ready", "u_apb.refusing"]
reason = "APB handshake: request and acknowledge toggles, bridge-ready flag and its echo, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_address", "u_apb.held_write_data", "u_apb.held_write"]
reason = "held in pclk while the request toggle crosses, and loaded in clk only once the synchronized toggle has changed"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_read_data", "u_apb.held_error"]
reason = "held in clk before the acknowledge toggle flips, and read in pclk only once the synchronized acknowledge equals the request"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.first_stage"]
modes  = ["func"]
reason = "core reset, sampled in clk by its synchronizer for assertion and release"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"]
modes  = ["func"]
reason = "APB reset, asserted at once and released through one synchronizer in pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_reset_sync.second_stage"]
to     = ["u_handshake_reset_sync.first_stage"]
modes  = ["func"]
reason = "APB side's synchronized reset, sampled in clk for assertion and release by the core side of the handshake"

# Inputs that the engine does not read (interface datasheet 2)
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
          "apb_pwdata[30]", "apb_pwdata[31]", "axi_arcache", "axi_arlock", "axi_arprot",
          "axi_arqos[0]", "axi_arqos[1]", "axi_awcache[1]", "axi_awcache[2]", "axi_awcache[3]",
          "axi_awlock", "axi_awprot", "axi_awqos[0]", "axi_awqos[1]", "axi_wlast", "phy_rx_half"]
reason = "word-addressed registers of at most 22 bits; of the AXI attributes only awcache[0] and qos[3:2] are served; bursts are counted by their length field; the RX parser takes a response's length from its header"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; scan_en and test_mode are 0 in functional operation"

# Ports that the locked limits leave out
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 25]
output_pct = [0, 25]
driver     = "sg13g2_buf_2"
load_ff    = 20

[[timing.port]]
name      = "irq"
output_ns = [0.0, 3.3]
load_ff   = 20

[[timing.port]]
name   = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "presetn"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name   = "pclk"
driver = "sg13g2_buf_8"

# The functional budgets hold in shift mode too
[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "phy_*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 20
