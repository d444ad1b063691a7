# ============================================================================
# window_power.tcl
# Typical-corner power of one activity window
# ============================================================================

# Usage: openroad -exit -no_splash scripts/window_power.tcl
# with POWER_DB naming the database, POWER_SAIF the window's activity (its
# top instance is the block), POWER_JSON the report to write, and POWER_SPEF
# the parasitics. An empty POWER_SPEF extracts them from the routed wires,
# or estimates them from placement on a database that is not routed.

set kit     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set project [file dirname [file dirname [file normalize [info script]]]]

foreach file [list $::env(POWER_DB) $::env(POWER_SAIF)] {
  if {![file isfile $file]} {
    puts "window power FAIL no file $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $project/constraints/dormer.sdc

if {$::env(POWER_SPEF) ne ""} {
  puts "parasitics $::env(POWER_SPEF)"
  read_spef $::env(POWER_SPEF)
} elseif {[[[ord::get_db_block] findNet clk_core] getWire] ne "NULL"} {
  puts "parasitics extracted with the platform's rules"
  source $project/flow/kit_vias.tcl
  extract_parasitics -ext_model_file $kit/IHP_rcx_patterns.rules
} else {
  puts "parasitics placement estimate"
  source $kit/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

read_saif -scope dormer $::env(POWER_SAIF)
report_activity_annotation
report_power
report_power -format json -digits 6 > $::env(POWER_JSON)
