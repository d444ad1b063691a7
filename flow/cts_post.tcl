# ============================================================================
# cts_post.tcl
# Port budgets from the built tree, then repair
# ============================================================================

# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again before the
# repair that the clock tree step was told to skip.
set ::clock_tree_built 1
source $::env(DORMER_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
