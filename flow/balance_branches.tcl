# ============================================================================
# balance_branches.tcl
# Root gate branches balanced by delay at their gates
# ============================================================================

# The flow sources this file inside a procedure, so what the procedures
# share is global.
#
# The tree builder balances the branches behind the root gates only coarsely.
# Each branch is measured by its sinks' clock arrivals, and every branch whose
# middle arrival lies more than half a buffer delay ahead of the latest
# branch's gets a chain of the tree's own buffer right after its root gate,
# so that the balance holds at the other corners too. Behind the gate, the
# chain stops with its branch when the gate closes.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set delay_cell   sg13g2_buf_16
set ::gate_cell  [[ord::get_db] findMaster sg13g2_slgcp_1]
set ::source_pin [sta::get_port_pin [get_ports clk_core]]

# Names of the register and SRAM instances clocked behind a net, as timing
# writes them, without the database's escapes
proc clocked_instances {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst   [$pin getInst]
    set master [$inst getMaster]
    set output "NULL"
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output [$other getNet]
      }
    }
    if {[$master isBlock] || ([$master isSequential] && $master ne $::gate_cell)} {
      lappend found [string map {\\ {}} [$inst getName]]
    } elseif {$output ne "NULL"} {
      lappend found {*}[clocked_instances $output]
    }
  }
  return $found
}

# Earliest and latest clock arrival of every branch, in ns after the port
proc branch_spans {} {
  set source [get_property $::source_pin arrival_max_rise]
  set spans [dict create]
  foreach pin [all_registers -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $::branch_of $instance]} continue
    set branch  [dict get $::branch_of $instance]
    set arrival [expr {[get_property $pin arrival_max_rise] - $source}]
    if {[dict exists $spans $branch]} {
      lassign [dict get $spans $branch] low high
      dict set spans $branch [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    } else {
      dict set spans $branch [list $arrival $arrival]
    }
  }
  return $spans
}

proc middle {span} {
  return [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

set root_gates  {}
set ::branch_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $::gate_cell && [string match "u_*_gate*" [$inst getName]]} {
    lappend root_gates $inst
    foreach name [clocked_instances [[$inst findITerm GCLK] getNet]] {
      dict set ::branch_of $name [$inst getName]
    }
  }
}

# Delay buffers that the tree builder put between the clock port and the
# root gates balance the branches by its own estimate, which missed the root
# gates' drive. They are taken out, and the chains below replace them.
proc trunk_delay_buffers {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[$inst getMaster] eq $::gate_cell || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[string match delaybuf_* [$inst getName]]} {
      lappend found [$inst getName]
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend found {*}[trunk_delay_buffers [$other getNet]]
      }
    }
  }
  return $found
}

set trunk_delays [trunk_delay_buffers [$block findNet clk_core]]
puts "Trunk delay buffers removed: [llength $trunk_delays]"
if {[llength $trunk_delays] > 0} {
  remove_buffers {*}$trunk_delays
}

# A root gate's cell is weak. Left to drive its branch's first wire, it took
# 0.8 ns at the slow corner at global route. A buffer of the tree beside each
# gate drives that wire instead. Before the tree is built, such a buffer
# stops the tree builder from building the branch behind it.
foreach gate $root_gates {
  lassign [$gate getLocation] x y
  set clock_net [[$gate findITerm GCLK] getNet]
  insert_buffer -buffer_cell $delay_cell -net [get_nets [$clock_net getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name root_drive_[$gate getId] \
    -net_name root_drive_net_[$gate getId]
}

# Long clock wires get repeaters before the branches are measured. At the
# typical corner, R16's first trial left clock pins on inner nets of the
# tree at up to 378 ps of slew against the 150 ps that sign-off allows.
# Repeaters every 300 um took it to 96 ps but spread the branches by 0.1 ns
# more, and every 400 um left 92 ps on a copy of that tree.
repair_clock_nets -max_wire_length 400

estimate_parasitics -placement
set spans [branch_spans]
if {[dict size $spans] != [llength $root_gates]} {
  utl::error FLW 952 "[dict size $spans] of [llength $root_gates] root gate branches found in timing"
}

puts [format "%-26s %9s %9s" "branch before balancing" earliest latest]
dict for {branch span} $spans {
  puts [format "%-26s %9.3f %9.3f" $branch {*}$span]
}
set target [tcl::mathfunc::max {*}[lmap span [dict values $spans] {middle $span}]]

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

# A buffer of the tree adds about 0.1 ns at the slow corner. Each branch
# takes buffers until it lies within half of its last buffer's delay.
set inserted 0
foreach gate $root_gates {
  set branch    [$gate getName]
  set early     [middle [dict get $spans $branch]]
  set half_step 0.05
  lassign [$gate getLocation] x y
  while {$target - $early > $half_step} {
    incr inserted
    set clock_net [[$gate findITerm GCLK] getNet]
    insert_buffer -buffer_cell $delay_cell -net [get_nets [$clock_net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_delay_$inserted -net_name clock_delay_net_$inserted
    estimate_parasitics -placement
    set later [middle [dict get [branch_spans] $branch]]
    if {$later - $early <= 0.0} {
      utl::error FLW 954 "Delay buffer before $branch added no delay"
    }
    set half_step [expr {($later - $early) / 2.0}]
    set early $later
  }
}

# ----------------------------------------------------------------------------
# Early sinks
# ----------------------------------------------------------------------------

# A few sinks hang on inner nets of their branch and arrive well ahead of the
# rest: at global route in R16, 31 of 6,538 lay more than 0.5 ns ahead of
# the latest sink. Every sink more than early_limit ahead gets a buffer,
# shared by the early sinks of one net, until none is left.
set early_limit 0.45
set early_buffers 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set source [get_property $::source_pin arrival_max_rise]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $::branch_of $instance]} continue
    lappend arrivals [list $pin [expr {[get_property $pin arrival_max_rise] - $source}]]
  }
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]

  set early_by_net [dict create]
  foreach entry $arrivals {
    lassign $entry pin arrival
    if {$arrival < $latest - $early_limit} {
      dict lappend early_by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if {[dict size $early_by_net] == 0} break

  dict for {net pins} $early_by_net {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    incr early_buffers
    insert_buffer -buffer_cell $delay_cell -load_pins $pins \
      -location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]] \
      -buffer_name clock_early_$early_buffers -net_name clock_early_net_$early_buffers
  }
  estimate_parasitics -placement
}
puts "Early sink buffers inserted: $early_buffers"

# ----------------------------------------------------------------------------
# Test clock path
# ----------------------------------------------------------------------------

# In the scan modes the test clock multiplexer puts the hclk registers on
# clk_core by a path much shorter than the root gate branches: in R23 they
# arrived 0.645 ns ahead of the port registers' mean at the slow corner,
# against sign-off's 0.6 ns. A chain of the tree's buffer ahead of the
# multiplexer's clk_core input delays them in test mode only, until their
# mean lies within half a buffer delay of the clk_core registers' mean.
# Case analysis on test_mode holds while they are measured.
proc mean_arrival {instances} {
  set wanted [dict create]
  foreach name $instances {
    dict set wanted $name 1
  }
  set source [get_property $::source_pin arrival_max_rise]
  set sum    0.0
  set count  0
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $wanted [get_full_name [get_cells -of_objects $pin]]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise] - $source}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 955 "No register of [llength $instances] found in timing"
  }
  return [expr {$sum / $count}]
}

set test_mux       [$block findInst u_hclk_mux.u_cell]
set test_input     [get_pins u_hclk_mux.u_cell/A1]
set test_registers [clocked_instances [[$test_mux findITerm X] getNet]]
set core_registers [dict keys $::branch_of]
lassign [$test_mux getLocation] x y

set_case_analysis 1 [get_ports test_mode]
set core_mean [mean_arrival $core_registers]
set test_mean [mean_arrival $test_registers]
puts [format "Test mode means before the chain: clk_core %.3f, hclk registers %.3f ns" $core_mean $test_mean]

set test_delays 0
set half_step   0.05
while {$core_mean - $test_mean > $half_step} {
  incr test_delays
  insert_buffer -buffer_cell $delay_cell -load_pins $test_input \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name test_clock_delay_$test_delays -net_name test_clock_delay_net_$test_delays
  [[$test_mux findITerm A1] getNet] setSigType CLOCK
  estimate_parasitics -placement
  set later [mean_arrival $test_registers]
  if {$later - $test_mean <= 0.0} {
    utl::error FLW 956 "Delay buffer before the test clock multiplexer added no delay"
  }
  set half_step [expr {($later - $test_mean) / 2.0}]
  set test_mean $later
}
set core_mean [mean_arrival $core_registers]
unset_case_analysis [get_ports test_mode]
puts [format "Test mode means after %d buffers: clk_core %.3f, hclk registers %.3f ns" \
  $test_delays $core_mean $test_mean]

set spans [branch_spans]
puts [format "%-26s %9s %9s" "branch after balancing" earliest latest]
dict for {branch span} $spans {
  puts [format "%-26s %9.3f %9.3f" $branch {*}$span]
}
puts "Clock delay buffers inserted: $inserted"
