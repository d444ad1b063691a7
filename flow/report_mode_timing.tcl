# ============================================================================
# report_mode_timing.tcl
# Setup and hold of one mode at one corner
# ============================================================================

# TIMING_DB names a database from global routing on, MODE one of the SDC's
# modes and CORNER slow or fast.

set kit     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set project [file dirname [file dirname [file normalize [info script]]]]
set corner  $::env(CORNER)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty $kit/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram/${macro}_$sram_corner.lib
}
read_db $::env(TIMING_DB)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $project/constraints/dormer.sdc
source $kit/setRC.tcl
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

puts "mode $::env(MODE) corner $corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

puts "hold at register inputs"
report_checks -path_delay min -to [all_registers -data_pins] -group_path_count 3 -format end

puts "hold into the crossings"
report_checks -path_delay min -to [get_cells -hier {u_cdc* u_status*}] -group_path_count 3 -format end

puts "hold at output ports"
report_checks -path_delay min -to [all_outputs] -group_path_count 3 -format end
