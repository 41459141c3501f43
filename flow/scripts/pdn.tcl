# -----------------------------------------------------------------------------
# pdn.tcl  power grid on Metal1, Metal5 and TopMetal1
# -----------------------------------------------------------------------------

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# A Metal5 stripe over a followpin blocks that rail's via stack to TopMetal1,
# and since both layers run horizontally the rail is left open (PDN-0179).
# Joining a stripe to a rail of its own net beneath it instead puts a via bar
# from Metal1 to Metal5 along the whole stripe, which walls off Metal2 to
# Metal4. Each stripe is therefore centred between two rails, and the
# followpins reach TopMetal1 directly. Offsets of horizontal stripes are to
# the centre line, so 20.79 is five and a half rows above the core edge.
# TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -pitch 7.56  -offset 0     -followpins
add_pdn_stripe -grid core -layer Metal5    -width 2.00 -pitch 75.60 -offset 20.79 -spacing 35.80
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 75.60 -offset 13.6  -spacing 33.80 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. The Metal5
# pitch is set by the shortest of them (VDDARRAY! of the 64x64 table, about
# 19 um), so that every pin is crossed by at least one stripe of its net.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 15.00 -offset 3.0 -spacing 5.50
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
