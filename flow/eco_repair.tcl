# ============================================================================
# eco_repair.tcl
# Timing repair on the routed database
# ============================================================================

# One round of the repair loop on the routed database. ECO_IN names the
# round's input before fill, ECO_SPEF_SLOW and ECO_SPEF_FAST its parasitics
# from flow/eco_extract.tcl, ECO_OUT the repaired database and ECO_STATUS a
# file that reads met when the input needed no repair. The repair reads the
# extracted parasitics, so it sees the long nets as sign-off does, and only
# the nets that it changes are routed again. What it inserts is extracted and
# timed in the next round.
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

source $project/flow/walker_loop.tcl
puts "Walker loop before repair: [walker_loop_slack]"

# ----------------------------------------------------------------------------
# Verdict of the round
# ----------------------------------------------------------------------------

# Pins over a slew or capacitance limit at any corner, worst first. The
# violation count and the violator report pass over a miss of a fraction of
# a femtofarad: in R41 revision A's loop met with
# u_store.u_buffer_0.u_macro/A_DOUT[50] at 64.14 fF against 64 fF at the slow
# corner, which sign-off failed. The pins are therefore read from the
# verbose report by the sign of their slack.
proc limit_violators {check} {
  sta::redirect_string_begin
  report_check_types $check -verbose -max_count 1000 -digits 5
  set report [sta::redirect_string_end]

  set pins     {}
  set pin_name ""
  foreach line [split $report \n] {
    regexp {^Pin (\S+)} $line -> pin_name
    if {[regexp {^Slack\s+(\S+)} $line -> slack] && $slack < 0.0} {
      lappend pins $pin_name
    }
  }
  return [lsort -unique $pins]
}

# The fanout count is left out: it crashed this session (CheckFanouts), and
# the tree and the placement repair keep fanout, which routing does not change.
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
set verdict_violators [dict create \
  -max_slew        [limit_violators -max_slew] \
  -max_capacitance [limit_violators -max_capacitance]]
set slew_misses [llength [dict get $verdict_violators -max_slew]]
set load_misses [llength [dict get $verdict_violators -max_capacitance]]

# The constraints set no clock transition, so sign-off's clock slew limit
# is read here at the register and SRAM clock pins, typical corner. In R30
# a leaf net of revision A's tree reached one far register at 157 ps on its
# extracted wire, where the tree stage had estimated at most 100 ps.
set typical_scene   [lsearch -inline -glob [sta::scenes] typ*]
set late_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge [sta::find_scenes $typical_scene] max 0 4])}]
    }
  }
  if {$worst > $::env(ECO_CLOCK_SLEW_MAX)} {
    dict lappend late_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set clock_misses 0
dict for {name pins} $late_clock_pins {
  incr clock_misses [llength $pins]
}

set verdict [format "setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, clock slew %d" \
  $setup_slack $hold_slack $slew_misses $load_misses $clock_misses]

set status [open $::env(ECO_STATUS) w]
if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $slew_misses + $load_misses + $clock_misses == 0} {
  puts $status "met $verdict"
  close $status
  puts "ECO input met: $verdict"
  write_db $::env(ECO_OUT)
  write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
  exit
}
puts $status "repaired $verdict"
close $status
puts "ECO input missed: $verdict"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set round [lindex [regexp -inline {_(\d+)\.odb$} $::env(ECO_OUT)] 1]

# Master, place and pin nets of every instance, to find what the repair
# touches. A pin swap of the setup repair changes only the nets.
proc instance_state {inst} {
  set nets {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}

source $project/flow/fastroute.tcl
source $project/flow/global_route_pre.tcl
global_route -start_incremental

# A sg13g2_buf_8 beside the driver of a net, which then drives the net's wire
set buffers_beside 0
proc buffer_beside_driver {net kind} {
  global block round buffers_beside
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} return
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  lassign [$driver_inst getLocation] x y

  # An SRAM output pin's buffer goes beside the pin, not the macro's origin.
  # In R31 revision A an SRAM data output over its 0.064 pF limit stayed
  # through four rounds while macro drivers were passed over.
  if {[[$driver_inst getMaster] isBlock]} {
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    if {!$found} return
  }
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  incr buffers_beside
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
    -location [list [expr {$x / $microns}] [expr {$y / $microns}]] \
    -buffer_name eco${round}_${kind}_$buffers_beside -net_name eco${round}_${kind}_net_$buffers_beside
}

# ----------------------------------------------------------------------------
# Weak drivers on missing paths
# ----------------------------------------------------------------------------

# The resizer times each net that it changes without wire parasitics. In the
# rounds of R17 and R18 a sg13g2_nand3_1 driving 300 um of wire on the walker
# loop (2.2 ns of slew) looked mended after a pin swap and stayed. Drivers
# are therefore chosen here from the extracted timing, before any repair.
# Well-sized stages on these paths show at most 0.6 ns of slew at the slow
# corner, so 0.75 ns marks a driver too weak for its wire.
set weak_slew 0.75
set weak_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
                    -group_path_count 1000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    if {[get_property $pin slew_max] < $weak_slew} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    dict set weak_nets [get_full_name $net] $net
  }
}
dict for {name net} $weak_nets {
  buffer_beside_driver $net drive
}
puts "Buffers beside weak drivers: [dict size $weak_nets]"

# ----------------------------------------------------------------------------
# Clock pins over the slew limit
# ----------------------------------------------------------------------------

# The slew there comes from the wire more than from its driver, so the
# clock pins over the limit on one net get a buffer of the tree among them,
# which then drives only their short wires. Their clock arrives one buffer
# later, which the next round times.
clock_nets_dont_touch 0
set clock_buffers 0
dict for {name pins} $late_clock_pins {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  incr clock_buffers
  insert_buffer -buffer_cell $::env(CLOCK_TREE_BUFFER) -load_pins $pins \
    -location [list [expr {$sum_x / [llength $pins] / $microns}] [expr {$sum_y / [llength $pins] / $microns}]] \
    -buffer_name eco${round}_clock_$clock_buffers -net_name eco${round}_clock_net_$clock_buffers
}
clock_nets_dont_touch 1
puts "Buffers among clock pins over the slew limit: $clock_buffers"

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# A new net has no extracted parasitics in this round, so a buffer that the
# repair inserts may land on a heavier wire than it was timed with. The next
# round extracts it and sizes it again.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# repair_design left the same slew misses in every round of R16: a single
# cell driving 300 um of wire that it had been placed away from, and an SRAM
# data pin. In R23 it left a capacitance miss in every round of revision B,
# a sg13g2_and2_1 at its limit of 0.30 pF. Each net that still misses
# either limit gets a sg13g2_buf_8 beside its driver.
#
# The pins of the round's verdict count as well, because the repairs run
# with the SRAM pin diodes off their nets and so read less load there than
# the routed net carries. In R47 revision A's fifth round the verdict found
# walker 2's stack enable A_MEN at 0.597 ns against 0.595 ns, the check after
# repair_design found no pin over the limit, and the round changed nothing.
foreach {check kind} {-max_slew slew -max_capacitance load} {
  set missing_nets [dict create]
  foreach pin_name [lsort -unique [concat [limit_violators $check] [dict get $verdict_violators $check]]] {
    set slash    [string last / $pin_name]
    set instance [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]
    set pin      [get_pins -quiet $instance/[string range $pin_name [expr {$slash + 1}] end]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    dict set missing_nets [get_full_name $net] $net
  }
  dict for {name net} $missing_nets {
    buffer_beside_driver $net $kind
  }
  puts "Buffers beside drivers over the $kind limit: [dict size $missing_nets]"
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup repair removes no buffer here. It would time the merged net without
# its wire, the hazard of the weak drivers above, and could take back an
# earlier round's drive or slew buffer or a hold cell at an SRAM input.
#
# In R28 the rebuffering of the setup repair stopped on a net whose global
# route it could not rebuild ([ERROR RSZ-0074] found route to 1 pins,
# expected 2). Such a round repairs setup again without buffering, and says
# so in its log; the next round times what it did.
if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal} message]} {
  puts "Setup repair stopped ($message), repeated without buffering"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -skip_buffering
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
clock_nets_dont_touch 0

place_macro_diodes eco$round
detailed_placement
check_placement
global_connect
report_macro_diodes eco$round

# Nets on every new, resized or moved instance lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set state [instance_state $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [lsort -unique $::macro_diode_changed_nets] {
  set net [$block findNet $name]
  if {$name ne "" && $net ne "NULL"} {
    dict set touched $name $net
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
