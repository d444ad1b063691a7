# ============================================================================
# cts_post.tcl
# Port budgets from the built tree, then repair
# ============================================================================

# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again before the
# repair that the clock tree step was told to skip.
set ::clock_tree_built 1
source $::env(DORMER_SDC)
source [file join [file dirname [info script]] data_slew.tcl]

source [file join [file dirname [info script]] balance_branches.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] walker_loop.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

# SRAM input hold
# Hold slack at the SRAMs' address and data pins read about 0.3 ns better
# at global route than after extraction, so the flow repairs them against a
# larger hold uncertainty than the specification's. Sign-off never reads it.
set sram_clock_pins [get_pins *.u_macro/A_CLK]
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_clock_pins
puts "SRAM hold uncertainty $::env(SRAM_HOLD_UNCERTAINTY) ns on [llength $sram_clock_pins] clock pins"

estimate_parasitics -placement
source [file join [file dirname [info script]] recover_buffers.tcl]
estimate_parasitics -placement

clock_nets_dont_touch 1
repair_design_helper
repair_timing_helper
clock_nets_dont_touch 0

place_macro_diodes cts
detailed_placement
check_placement -verbose
global_connect
report_macro_diodes cts
estimate_parasitics -placement
puts "Walker loop after the tree: [walker_loop_slack]"

# Clock group estimate
# Default activity, every clock net toggling, so it overstates the workload.
report_power -scene [lsearch -inline -glob [sta::scenes] typ*]
