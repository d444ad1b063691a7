# ============================================================================
# place_checks_unconstrained.tcl
# Placement checks run without the constraints
# ============================================================================

# Deliberate fault for the placement checks: the SDC is not read, so every
# endpoint is unconstrained and the checks must stop with FLW-0941.

set kit  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_db $::env(PLACED_DB)

source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/place_checks.tcl
