# ============================================================================
# reset_paths.tcl
# Crossing reset paths through clear pins, slow corner
# ============================================================================

# Usage: openroad -exit -no_splash scripts/reset_paths.tcl
# with RESET_DB naming the routed database and RESET_SPEF its slow-corner
# parasitics. RESET_SDC may name other constraints than the project's. Each crossing half enters reset at an edge of its own clock,
# and its clear reaches the register block's read data, the AHB-Lite
# responses, the interrupt and the core's copy of CONTROL through the
# clear-to-output arcs of the crossing registers. Static timing leaves those
# arcs out by default, so this script turns them on and times every path
# from the two crossing reset synchronizers to a register input or an
# output port in the func mode.

set kit     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set project [file dirname [file dirname [file normalize [info script]]]]
set label   "reset-paths"

proc fail {text} {
  puts "$::label: FAIL, $text"
  exit 1
}

foreach name {RESET_DB RESET_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "no file in $name"
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_db $::env(RESET_DB)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
if {[info exists ::env(RESET_SDC)] && $::env(RESET_SDC) ne ""} {
  read_sdc $::env(RESET_SDC)
} else {
  read_sdc $project/constraints/dormer.sdc
}
read_spef $::env(RESET_SPEF)

# Sign-off's 5% on-chip variation, as in the flow's reports
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

if {[info exists ::env(RESET_CLEAR_ARCS)] && $::env(RESET_CLEAR_ARCS) eq "0"} {
  puts "$label: clear-to-output arcs left off"
} else {
  set sta_preset_clear_arcs_enabled 1
}

# Clear pins end the paths as recovery checks, which sign-off times
# already, and scan inputs end the shift paths
set data_pins {}
foreach pin [all_registers -data_pins] {
  if {![regexp {/(RESET_B|SET_B|SCD|SCE)$} [get_full_name $pin]]} {
    lappend data_pins $pin
  }
}
set endpoints [concat [all_outputs] $data_pins]
set failed    0

foreach synchronizer {u_hclk_crossing_reset u_core_crossing_reset} {
  set stage [get_cells -quiet $synchronizer.second_stage*]
  if {[llength $stage] != 1} {
    fail "no register $synchronizer.second_stage"
  }

  set paths [find_timing_paths -from $stage -to $endpoints -path_delay max \
                 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "$label: $synchronizer reaches no register input or output"
    incr failed
    continue
  }

  set worst [get_property [lindex $paths 0] slack]
  set ends  {}
  foreach path $paths {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  puts [format "%s: %-22s %4d endpoints, worst slack %+.3f ns at %s" \
            $label $synchronizer [llength $paths] $worst [lindex $ends 0]]

  report_checks -from $stage -to [lindex $ends 0] -path_delay max \
      -fields {slew cap fanout} -digits 3
  if {$worst < 0.0} {
    incr failed
  }
}

if {$failed > 0} {
  fail "$failed of 2 synchronizers"
}
puts "$label: PASS"
