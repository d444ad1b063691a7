# ============================================================================
# tapcell.tcl
# Rows cut under the macros and their halos
# ============================================================================

# The kit needs no tap cells. Rows are cut under each macro and its halo,
# so that no rail stub is left in a strip that no stripe crosses.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
