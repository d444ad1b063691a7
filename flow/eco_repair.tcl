# ============================================================================
# eco_repair.tcl
# Timing repair on the routed database
# ============================================================================

# ECO_IN names the routed database before fill, ECO_SPEF_SLOW and
# ECO_SPEF_FAST its parasitics at the two corners from flow/eco_extract.tcl,
# and ECO_OUT the repaired database. The repair
# reads the extracted parasitics, so it sees the long nets as sign-off
# does, and only the nets that it changes are routed again.
set kit     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set project [file dirname [file dirname [file normalize [info script]]]]
set macros  {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The typical corner is loaded for its slew and capacitance limits, which
# are tighter than the slow corner's at some SRAM inputs
define_corners slow typical fast
read_liberty -corner slow    $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner typical $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner fast    $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow    $sram/${macro}_slow_1p08V_125C.lib
  read_liberty -corner typical $sram/${macro}_typ_1p20V_25C.lib
  read_liberty -corner fast    $sram/${macro}_fast_1p32V_m55C.lib
}

read_db $::env(ECO_IN)

set ::clock_tree_built 1
read_sdc $project/constraints/dormer.sdc
source $kit/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef -corner slow    $::env(ECO_SPEF_SLOW)
read_spef -corner typical [file join [file dirname $::env(ECO_SPEF_SLOW)] 5_2_route_typical.spef]
read_spef -corner fast    $::env(ECO_SPEF_FAST)

puts "before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Place and master of every instance, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

source $project/flow/fastroute.tcl
source $project/flow/global_route_pre.tcl
global_route -start_incremental

# Setup is repaired by sizing and pin swaps alone, because a new net has no
# extracted parasitics here and is timed without wire load. In R14 a repair
# buffer placed so (a sg13g2_buf_1 into 219 fF) cost a leaf gate's enable
# 1.1 ns. Hold buffers sit next to their endpoints, where the wire is short.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

detailed_placement
check_placement
global_connect

# Nets on every new, resized or moved instance lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO touched [dict size $touched] nets"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental

set route_args [list -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again, as in the base route
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
if {[check_antennas]} {
  utl::error FLW 941 "Antenna violations left after $antenna_rounds rounds of repair"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

write_db $::env(ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
