# ============================================================================
# recover_area.tcl
# Sizes taken back after global routing
# ============================================================================

# Runs once, at the end of the global routing stage and before detailed
# routing, on the global routing estimate. Cells on paths with slack to
# spare are sized down, and the flow's repairs then bring slew, capacitance,
# setup and hold back to their margins. The buffers that no longer do work
# were removed after the clock tree (flow/recover_buffers.tcl). The routed
# repair loop's cells do not exist yet, so they cannot be taken back here.
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] walker_loop.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc standard_cell_area {block} {
  set dbu  [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  return $area
}

estimate_parasitics -global_routing
set area_before [standard_cell_area $block]
puts [format "Recovery before: %.0f um2 of standard cells, setup %.3f ns, hold %.3f ns" \
  $area_before [sta::worst_slack -max] [sta::worst_slack -min]]
puts "Recovery before: walker loop [walker_loop_slack]"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Cells held
# ----------------------------------------------------------------------------

# Hold buffers, every driver of an SRAM input and every cell that drives a
# clock net keep their size. A trial on R20's revision B sized down a driver
# of a store data pin, whose slew then rose to 1.28 ns and broke the SRAM's
# hold check by 1.28 ns. In R22's first attempt the clock nets alone were
# held, and the recovery put sg13g2_dlygate4sd3_1 in place of three of the
# tree's sg13g2_buf_16 and a smaller cell in the hclk test multiplexer,
# which left hold misses of 0.48 ns at the register block.
set held {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend held $inst
    }
  }
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend held [$driver getInst]
        }
      }
    }
  } elseif {[string match hold* [$inst getName]]} {
    lappend held $inst
  }
}
set held [lsort -unique $held]
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "Recovery holds [llength $held] clock cells, hold buffers and SRAM input drivers"

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

repair_timing -recover_power 100

foreach inst $held {
  $inst setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper
clock_nets_dont_touch 0

place_macro_diodes grt
detailed_placement
check_placement -verbose
global_connect
report_macro_diodes grt
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recovery.rpt

estimate_parasitics -global_routing
set area_after [standard_cell_area $block]
puts [format "Recovery after: %.0f um2 of standard cells (%+.0f um2), setup %.3f ns, hold %.3f ns" \
  $area_after [expr {$area_after - $area_before}] [sta::worst_slack -max] [sta::worst_slack -min]]
puts "Recovery after: walker loop [walker_loop_slack]"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas -iterations $::env(GRT_ANTENNA_ITERATIONS)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
