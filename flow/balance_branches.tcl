# ============================================================================
# balance_branches.tcl
# Root gate branches balanced by delay at their gates
# ============================================================================

# The flow sources this file inside a procedure, so what the procedures
# share is global.
#
# The tree builder balances the branches behind the root gates only coarsely.
# Each branch is measured by its sinks' clock latencies, and every branch
# whose middle latency lies more than half a buffer delay ahead of the
# latest branch's gets a chain of clock buffers right after its root gate,
# so that the balance holds at the other corners too. No chain takes its
# branch's latest sink past the latest sink of the tree as built. Behind the
# gate, the chain stops with its branch when the gate closes. Latencies are
# read on both edges at every corner, and each step compares the later edge
# at the slow corner.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set delay_cell   [lindex $::env(CLOCK_BUFFER_CELLS) 0]
set ::dbu        $dbu
set ::delay_cell $delay_cell
set ::gate_cell  [[ord::get_db] findMaster sg13g2_slgcp_1]
set ::source_pin [sta::get_port_pin [get_ports clk_core]]
set ::slow_scene [lsearch -inline -glob [sta::scenes] slow*]

# Arrivals of one clock at a pin in ns, keyed by scene and edge
proc clock_arrivals {pin {wanted_clock clk_core}} {
  set arrivals [dict create]
  foreach edge {rise fall} {
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        lassign [$path tag] - scene - clock
        if {$clock ne $wanted_clock} continue
        set key   [list $scene $edge]
        set value [expr {[$path arrival] * 1e9}]
        if {![dict exists $arrivals $key] || [dict get $arrivals $key] < $value} {
          dict set arrivals $key $value
        }
      }
      $paths finish
    }
  }
  return $arrivals
}

# Latency after its port of one clock at every register and SRAM clock
# pin whose instance is in the dictionary wanted, keyed by scene and edge
proc sink_latencies {wanted {clock clk_core}} {
  sta::find_timing
  set source [clock_arrivals [sta::get_port_pin [get_ports $clock]] $clock]
  set found  [dict create]
  foreach pin [all_registers -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $wanted $instance]} continue
    set arrivals  [clock_arrivals $pin $clock]
    set latencies [dict create]
    dict for {key arrival} $source {
      if {![dict exists $arrivals $key]} {
        utl::error FLW 962 "No $clock arrival at [get_full_name $pin] for $key"
      }
      dict set latencies $key [expr {[dict get $arrivals $key] - $arrival}]
    }
    dict set found $pin $latencies
  }
  return $found
}

# The later of the two edges at the slow corner
proc later_edge {latencies} {
  return [expr {max([dict get $latencies [list $::slow_scene rise]], \
                    [dict get $latencies [list $::slow_scene fall]])}]
}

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

# Earliest and latest latency of every branch, or of the branches given,
# later edge at the slow corner
proc branch_spans {{branches {}}} {
  set wanted $::branch_of
  if {[llength $branches] > 0} {
    set wanted [dict filter $::branch_of script {name branch} {expr {$branch in $branches}}]
  }
  set spans [dict create]
  dict for {pin latencies} [sink_latencies $wanted] {
    set branch  [dict get $::branch_of [get_full_name [get_cells -of_objects $pin]]]
    set latency [later_edge $latencies]
    if {[dict exists $spans $branch]} {
      lassign [dict get $spans $branch] low high
      dict set spans $branch [list [expr {min($low, $latency)}] [expr {max($high, $latency)}]]
    } else {
      dict set spans $branch [list $latency $latency]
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
# gates' drive. They are taken out, and the chains below replace them. The
# ones inside the branches stay: taken out as well, they left sinks of one
# branch 1.4 ns apart in R27's trials.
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

# The new buffer that an insert_buffer put on a net, as the net's one load
proc sole_load {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      lappend loads [$pin getInst]
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 957 "Net [$net getName] has [llength $loads] loads where one inserted buffer was expected"
  }
  return [lindex $loads 0]
}

# A root gate's cell is weak. Left to drive its branch's first wire, it took
# 0.8 ns at the slow corner at global route. A buffer of the tree beside each
# gate drives that wire instead. Before the tree is built, such a buffer
# stops the tree builder from building the branch behind it.
foreach gate $root_gates {
  lassign [$gate getLocation] x y
  set clock_net [[$gate findITerm GCLK] getNet]
  insert_buffer -buffer_cell $::env(CLOCK_TREE_BUFFER) -net [get_nets [$clock_net getName]] \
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

source [file join [file dirname [info script]] size_clock_tree.tcl]

# ----------------------------------------------------------------------------
# Delay buffers ahead of leaf gates
# ----------------------------------------------------------------------------

# The tree builder takes a leaf gate's clock pin for a sink and leaves out
# the gate and the tree behind it, about 0.8 ns at the slow corner, so a delay
# buffer that it puts ahead of a leaf gate delays sinks that are late
# already. In R33's revision A two of them put the registers of a cloned
# gate at 3.20 ns, the tree's latest sink. When the latest sink lies above
# the insertion limit, every delay buffer inside a clk_core branch with a
# leaf gate behind it is taken out, and the balancing chains and the
# early-sink step below take up the sinks that come too early. Below the
# limit they stay, since the early-sink step then needs more buffers: in
# R35's revision B, at 2.890 ns, its first two passes in the scan modes
# buffered 1,684 nets, against 996 in R33's. The hclk tree keeps its delay buffers: without them R34's
# revision B left an hclk net early after the early-sink step's six passes.
proc leads_to_gate {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[$inst getMaster] eq $::gate_cell} {
      return 1
    }
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [leads_to_gate [$other getNet]]} {
        return 1
      }
    }
  }
  return 0
}

estimate_parasitics -placement
set tree_latest [tcl::mathfunc::max {*}[lmap latencies [dict values [sink_latencies $::branch_of]] {later_edge $latencies}]]

set gate_delays {}
foreach inst [$block getInsts] {
  if {$tree_latest <= $::env(CLOCK_INSERTION_MAX)} break
  if {![string match delaybuf_* [$inst getName]]} continue
  set clock_net [[$inst findITerm X] getNet]
  set sinks     [clocked_instances $clock_net]
  if {[llength $sinks] == 0 || ![leads_to_gate $clock_net]} continue
  if {[llength [lmap sink $sinks {expr {[dict exists $::branch_of $sink] ? [continue] : $sink}}]] > 0} continue
  lappend gate_delays [$inst getName]
}
puts [format "Delay buffers ahead of leaf gates removed: %d, latest sink %.3f ns" [llength $gate_delays] $tree_latest]
if {[llength $gate_delays] > 0} {
  remove_buffers {*}$gate_delays
}

# ----------------------------------------------------------------------------
# Late sinks
# ----------------------------------------------------------------------------

# The stage reads latencies with the flow's late derate of 1.05, and routing
# moved revision A's sinks up to 0.18 ns later than the end of the stage had
# them in R36, so its routed insertion delay reached 3.121 ns. No sink may
# therefore lie above CLOCK_TREE_LATEST_MAX here. While one does, the tree
# builder's delay buffer nearest the root gate on that sink's path is taken
# out, one at a time, and the early-sink step below takes up the sinks that
# then come too early. A sink with no such buffer on its path stays where
# it is.
proc late_sinks {ceiling} {
  set late {}
  dict for {pin latencies} [sink_latencies $::branch_of] {
    set latency [later_edge $latencies]
    if {$latency > $ceiling} {
      lappend late [list $latency $pin]
    }
  }
  return [lsort -real -decreasing -index 0 $late]
}

proc path_delay_buffer {pin} {
  set found "NULL"
  set net   [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst getMaster] eq $::gate_cell} {
      if {[string match "u_*_gate*" [$inst getName]]} break
      set input [$inst findITerm CLK]
    } else {
      if {[string match delaybuf_* [$inst getName]]} {
        set found $inst
      }
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $found
}

estimate_parasitics -placement
set late_delays 0
while {true} {
  set buffer "NULL"
  foreach sink [late_sinks $::env(CLOCK_TREE_LATEST_MAX)] {
    set buffer [path_delay_buffer [lindex $sink 1]]
    if {$buffer ne "NULL"} break
  }
  if {$buffer eq "NULL"} break
  remove_buffers [$buffer getName]
  incr late_delays
  estimate_parasitics -placement
}
set late [late_sinks $::env(CLOCK_TREE_LATEST_MAX)]
puts "Delay buffers on late sinks' paths removed: $late_delays, sinks left above $::env(CLOCK_TREE_LATEST_MAX) ns: [llength $late]"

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
set latest [tcl::mathfunc::max {*}[lmap span [dict values $spans] {lindex $span 1}]]

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

# Each branch takes the smallest clock buffer that keeps the slew target,
# one at a time, until it lies within half of its last buffer's delay.
# A branch much wider than the rest stops where its latest sink meets the
# tree's, and the early-sink step below takes up its early sinks. Balanced
# by its middle, R28's scan branch (0.61 ns wide) set the insertion 0.18 ns
# above the tree's latest sink. A buffer that takes the branch past the
# tree's latest sink, or past CLOCK_TREE_LATEST_MAX, is taken out again,
# since the last step of a chain can overshoot its target by half a buffer
# delay.
set latest        [expr {min($latest, $::env(CLOCK_TREE_LATEST_MAX))}]
set chain_buffers [dict create]
set inserted      0
foreach gate $root_gates {
  set branch        [$gate getName]
  set span          [dict get $spans $branch]
  set early         [middle $span]
  set branch_target [expr {min($target, $early + $latest - [lindex $span 1])}]
  set half_step     0.05
  lassign [$gate getLocation] x y
  while {$branch_target - $early > $half_step} {
    incr inserted
    set clock_net [[$gate findITerm GCLK] getNet]
    insert_buffer -buffer_cell $delay_cell -net [get_nets [$clock_net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_delay_$inserted -net_name clock_delay_net_$inserted
    estimate_parasitics -placement
    set buffer [sole_load [[$gate findITerm GCLK] getNet]]
    size_clock_buffer $buffer
    estimate_parasitics -placement
    set branch_span [dict get [branch_spans [list $branch]] $branch]
    if {[lindex $branch_span 1] > $latest} {
      remove_buffers [$buffer getName]
      estimate_parasitics -placement
      incr inserted -1
      break
    }
    set later [middle $branch_span]
    if {$later - $early <= 0.0} {
      utl::error FLW 954 "Delay buffer before $branch added no delay"
    }
    dict lappend chain_buffers $branch [$buffer getName]
    set half_step [expr {($later - $early) / 2.0}]
    set early $later
  }
}

# A chain's buffers stand at their gate's location until they are legalized.
# In R36 the legalizer moved revision A's 48 chain buffers apart, and the
# walker branches, with up to eight of them, ended the stage up to 0.2 ns
# later than measured here. The chains are measured again once placed, and
# a branch that then lies past the cap loses buffers from the end of its
# chain.
detailed_placement
estimate_parasitics -placement
set chain_removed 0
dict for {branch buffers} $chain_buffers {
  set branch_span [dict get [branch_spans [list $branch]] $branch]
  while {[lindex $branch_span 1] > $latest && [llength $buffers] > 0} {
    remove_buffers [lindex $buffers end]
    set buffers [lrange $buffers 0 end-1]
    incr chain_removed
    estimate_parasitics -placement
    set branch_span [dict get [branch_spans [list $branch]] $branch]
  }
}
puts "Chain buffers taken out once placed: $chain_removed"

# ----------------------------------------------------------------------------
# Early sinks
# ----------------------------------------------------------------------------

# A few sinks hang on inner nets of their branch and arrive well ahead of the
# rest: at global route in R16, 31 of 6,538 lay more than 0.5 ns ahead of
# the latest sink. Every sink more than CLOCK_EARLY_LIMIT ahead of the
# latest of its clock, on either edge at any corner, gets a buffer, shared
# by the early sinks of one net, until none is left. A sink still early
# after the last pass stops the stage. The hclk registers go through the
# same step, because in the scan modes they join the clk_core sinks and
# their own spread counts there.
#
# The latest sink is read once, before the first pass, and a buffer that
# takes its sinks past it, or past the ceiling given, is raised to the next
# larger cell. In a trial of revision B a sg13g2_buf_2 ahead of an SRAM
# clock pin added 0.38 ns and became the latest sink, and the next pass then
# buffered 357 nets. A buffer still late as the largest cell is taken out
# again, and its sinks stay early: in R30's revision B a sg13g2_buf_16
# after a weak cluster buffer put an SRAM clock pin 0.23 ns after every
# other sink. Only the sinks of the dictionary movable take buffers when it
# is given, and only the edges given are judged for early sinks.
proc latest_by_key {latencies} {
  set latest [dict create]
  dict for {pin keyed} $latencies {
    dict for {key latency} $keyed {
      if {![dict exists $latest $key] || [dict get $latest $key] < $latency} {
        dict set latest $key $latency
      }
    }
  }
  return $latest
}

# Whether any of the pins arrives after the ceiling on some edge and corner
proc past_ceiling {pins latencies ceiling} {
  foreach pin $pins {
    dict for {key latency} [dict get $latencies $pin] {
      if {$latency > [dict get $ceiling $key]} {
        return 1
      }
    }
  }
  return 0
}

proc buffer_early_sinks {wanted clock {ceiling {}} {movable {}} {edges {rise fall}}} {
  set early_limit  $::env(CLOCK_EARLY_LIMIT)
  set early_passes 6
  set latencies    [sink_latencies $wanted $clock]
  set latest       [latest_by_key $latencies]
  if {[dict size $ceiling] == 0} {
    set ceiling $latest
  }
  set held [dict create]

  for {set pass 1} {$pass <= $early_passes + 1} {incr pass} {
    set early_by_net [dict create]
    dict for {pin keyed} $latencies {
      if {[dict exists $held $pin]} continue
      if {[dict size $movable] > 0 && ![dict exists $movable [get_full_name [get_cells -of_objects $pin]]]} continue
      dict for {key latency} $keyed {
        if {[lindex $key 1] ni $edges} continue
        if {$latency < [dict get $latest $key] - $early_limit} {
          dict lappend early_by_net [get_full_name [get_nets -of_objects $pin]] $pin
          break
        }
      }
    }
    if {[dict size $early_by_net] == 0} break
    if {$pass > $early_passes} {
      utl::error FLW 958 "[dict size $early_by_net] $clock nets still carry sinks more than $early_limit ns early after $early_passes passes"
    }

    set buffered [dict create]
    dict for {net pins} $early_by_net {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      incr ::early_buffers
      insert_buffer -buffer_cell $::delay_cell -load_pins $pins \
        -location [list [expr {$sum_x / [llength $pins] / $::dbu}] [expr {$sum_y / [llength $pins] / $::dbu}]] \
        -buffer_name clock_early_$::early_buffers -net_name clock_early_net_$::early_buffers
      set sink_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      dict set buffered [[$sink_net getFirstOutput] getInst] $pins
    }
    estimate_parasitics -placement
    dict for {buffer pins} $buffered {
      size_clock_buffer $buffer
    }
    estimate_parasitics -placement
    set latencies [sink_latencies $wanted $clock]

    # Late buffers one cell larger at a time, and out again when the largest
    # cell is still late
    set raised 0
    while {true} {
      set late {}
      dict for {buffer pins} $buffered {
        if {[past_ceiling $pins $latencies $ceiling]} {
          lappend late $buffer
        }
      }
      set raisable [lmap buffer $late {
        if {[[$buffer getMaster] getName] eq [lindex $::clock_buffer_cells end]} continue
        set buffer
      }]
      if {[llength $raisable] == 0} break
      foreach buffer $raisable {
        set cell [[$buffer getMaster] getName]
        use_cell $buffer [lindex $::clock_buffer_cells [expr {[lsearch $::clock_buffer_cells $cell] + 1}]]
        incr raised
      }
      estimate_parasitics -placement
      set latencies [sink_latencies $wanted $clock]
    }
    set removed {}
    foreach buffer $late {
      foreach pin [dict get $buffered $buffer] {
        dict set held $pin 1
      }
      lappend removed [$buffer getName]
    }
    if {[llength $removed] > 0} {
      remove_buffers {*}$removed
      estimate_parasitics -placement
      set latencies [sink_latencies $wanted $clock]
    }
    puts "Early $clock sink pass $pass: [dict size $early_by_net] nets buffered, $raised buffers raised, [llength $removed] taken out again"
  }
  if {[dict size $held] > 0} {
    puts "Early $clock sinks left without a buffer, since none fits below the latest: [dict size $held]"
  }
}

set ::early_buffers 0
buffer_early_sinks $::branch_of clk_core
set hclk_registers [dict create]
foreach name [clocked_instances [[[$block findInst u_hclk_mux.u_cell] findITerm X] getNet]] {
  dict set hclk_registers $name 1
}
buffer_early_sinks $hclk_registers hclk
puts "Early sink buffers inserted: $::early_buffers"

# ----------------------------------------------------------------------------
# Test clock path
# ----------------------------------------------------------------------------

# In the scan modes the test clock multiplexer puts the hclk registers on
# clk_core by a path much shorter than the root gate branches: in R23 they
# arrived 0.645 ns ahead of the port registers' mean at the slow corner,
# against sign-off's 0.6 ns. A chain of clock buffers ahead of the
# multiplexer's clk_core input delays them in test mode only. Buffers are
# added while each narrows the scan modes' spread, and the one that widens
# it is taken out again. Matching the two means, as release 1.1 did, left
# the late end of the hclk registers 0.54 ns after the clk_core registers'
# mean in R27. Case analysis on test_mode holds while they are measured.
#
# The scan modes are judged on the rising edge, on which every register
# and SRAM samples and on which the clock report reads their spread. In
# R36's revision B one hclk register arrived 0.16 ns later on the falling
# edge than on the rising edge in test mode, and judged on both edges the
# step buffered 1,002 clk_core nets for it.
proc mean_latency {wanted} {
  set sum   0.0
  set count 0
  dict for {pin latencies} [sink_latencies $wanted] {
    set sum [expr {$sum + [later_edge $latencies]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 955 "No register of [dict size $wanted] found in timing"
  }
  return [expr {$sum / $count}]
}

# Widest spread of the sinks over corners and the edges given
proc widest_spread {wanted {edges {rise fall}}} {
  set low  [dict create]
  set high [dict create]
  dict for {pin keyed} [sink_latencies $wanted] {
    dict for {key latency} $keyed {
      if {[lindex $key 1] ni $edges} continue
      if {![dict exists $low $key] || [dict get $low $key] > $latency} {
        dict set low $key $latency
      }
      if {![dict exists $high $key] || [dict get $high $key] < $latency} {
        dict set high $key $latency
      }
    }
  }
  return [tcl::mathfunc::max {*}[lmap key [dict keys $low] {expr {[dict get $high $key] - [dict get $low $key]}}]]
}

set test_mux   [$block findInst u_hclk_mux.u_cell]
set test_input [get_pins u_hclk_mux.u_cell/A1]
set scan_sinks $::branch_of
foreach name [dict keys $hclk_registers] {
  dict set scan_sinks $name hclk
}
lassign [$test_mux getLocation] x y

set functional_latest [latest_by_key [sink_latencies $::branch_of]]
set_case_analysis 1 [get_ports test_mode]
set spread [widest_spread $scan_sinks rise]
puts [format "Test mode before the chain: means clk_core %.3f, hclk registers %.3f ns, spread %.3f ns" \
  [mean_latency $::branch_of] [mean_latency $hclk_registers] $spread]

set test_delays 0
while {true} {
  incr test_delays
  insert_buffer -buffer_cell $delay_cell -load_pins $test_input \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name test_clock_delay_$test_delays -net_name test_clock_delay_net_$test_delays
  set chain_net [[$test_mux findITerm A1] getNet]
  $chain_net setSigType CLOCK
  estimate_parasitics -placement
  set chain_buffer [[$chain_net getFirstOutput] getInst]
  size_clock_buffer $chain_buffer
  estimate_parasitics -placement
  set wider [widest_spread $scan_sinks rise]
  if {$wider >= $spread} {
    remove_buffers [$chain_buffer getName]
    estimate_parasitics -placement
    incr test_delays -1
    break
  }
  set spread $wider
}
puts [format "Test mode after %d buffers: means clk_core %.3f, hclk registers %.3f ns, spread %.3f ns" \
  $test_delays [mean_latency $::branch_of] [mean_latency $hclk_registers] $spread]

# The chain only delays the hclk registers. Where their tree makes them the
# latest sinks in the scan modes, as in revision A's trial, the clk_core
# sinks early against them take buffers, no later than the functional
# latest sink, so that the insertion delay in func stays as it is.
set scan_early_before $::early_buffers
buffer_early_sinks $scan_sinks clk_core $functional_latest $::branch_of rise
puts "Early sink buffers for the scan modes: [expr {$::early_buffers - $scan_early_before}]"

# ----------------------------------------------------------------------------
# Spread by corner and edge
# ----------------------------------------------------------------------------

# The clk_core sinks' spread on each edge at each corner, in the functional
# mode and, with test_mode held at 1, in the scan modes with the hclk
# registers included. Either above CLOCK_SPREAD_MAX on an edge judged stops
# the stage.
proc report_spread {label wanted {edges {rise fall}}} {
  set low  [dict create]
  set high [dict create]
  dict for {pin keyed} [sink_latencies $wanted] {
    dict for {key latency} $keyed {
      if {![dict exists $low $key] || [lindex [dict get $low $key] 0] > $latency} {
        dict set low $key [list $latency [get_full_name $pin]]
      }
      if {![dict exists $high $key] || [lindex [dict get $high $key] 0] < $latency} {
        dict set high $key [list $latency [get_full_name $pin]]
      }
    }
  }
  set widest 0.0
  foreach key [lsort [dict keys $low]] {
    lassign [dict get $low $key] earliest early_pin
    lassign [dict get $high $key] latest late_pin
    if {[lindex $key 1] in $edges} {
      set widest [expr {max($widest, $latest - $earliest)}]
    }
    puts [format "Clock spread %-10s %-5s %-4s %.3f ns, %.3f at %s to %.3f at %s" \
      $label {*}$key [expr {$latest - $earliest}] $earliest $early_pin $latest $late_pin]
  }
  if {$widest > $::env(CLOCK_SPREAD_MAX)} {
    utl::error FLW 959 "clk_core spread in $label is $widest ns, above $::env(CLOCK_SPREAD_MAX) ns"
  }
}

report_spread scan $scan_sinks rise
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
report_spread functional $::branch_of
unset_case_analysis [get_ports test_mode]

set spans [branch_spans]
puts [format "%-26s %9s %9s" "branch after balancing" earliest latest]
dict for {branch span} $spans {
  puts [format "%-26s %9.3f %9.3f" $branch {*}$span]
}
puts "Clock delay buffers inserted: [expr {$inserted - $chain_removed}]"
