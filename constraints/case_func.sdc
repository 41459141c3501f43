# -----------------------------------------------------------------------------
# case_func.sdc  test controls held for functional mode
# -----------------------------------------------------------------------------

# test_mode and scan_en are tied low by the chip outside test, so functional
# timing is checked with the scan muxes and reset bypasses deselected.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
