# -----------------------------------------------------------------------------
# case_shift.sdc  test controls held for scan shift
# -----------------------------------------------------------------------------

# Shift holds both test controls high for the whole load and unload, so only
# the chain paths and the bypassed resets are timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
