# ============================================================================
# data_slew.tcl
# Slew limit of data nets in the flow's repairs
# ============================================================================

# The kit allows 2.5 ns of slew at the slow corner. Release 1.1's worst
# setup paths ran through weak cells on loaded nets well inside that limit,
# a sg13g2_nor2_1 with eight loads at 1.47 ns among them. The repairs from
# placement to global routing hold every net to DATA_SLEW_MAX instead, by
# drive strength and fanout buffering. Sign-off keeps the kit's limit.
set_max_transition $::env(DATA_SLEW_MAX) [current_design]
puts "Data net slew limit $::env(DATA_SLEW_MAX) ns"
