# -----------------------------------------------------------------------------
# toe.toml  sign-off configuration of the toe block
# -----------------------------------------------------------------------------

include = "signoff/toe.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/toe/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/toe/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/toe/base/6_final.gds"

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

# Memories
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; scan_en and test_mode are 0 in functional operation"
