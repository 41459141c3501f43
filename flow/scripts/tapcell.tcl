# -----------------------------------------------------------------------------
# tapcell.tcl  rows cut around the macros
# -----------------------------------------------------------------------------

# The kit has no tap or end cap cells, so only the rows under and around the
# macros are removed, which keeps every cell one halo away from a macro.
cut_rows -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)
