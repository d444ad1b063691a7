# ============================================================================
# scan_stitch.tcl
# Eight scan chains stitched by placement
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Scan flip-flops and synchronizer pairs
# ----------------------------------------------------------------------------

# A synchronizer's first stage is always followed in its chain by its own
# second stage, so that it drives no other flip-flop and never ends a chain
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set second_of {}
foreach inst $flops {
  if {![string match *first_stage* [$inst getName]]} continue
  set net [[$inst findITerm Q] getNet]
  set followers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend followers [$iterm getInst]
    }
  }
  if {[llength $followers] != 1} {
    utl::error FLW 931 "First stage [$inst getName] drives [llength $followers] flip-flops"
  }
  dict set second_of $inst [lindex $followers 0]
}

set seconds [dict values $second_of]
set units {}
foreach inst $flops {
  if {$inst in $seconds} continue
  if {[dict exists $second_of $inst]} {
    lappend units [list $inst [dict get $second_of $inst]]
  } else {
    lappend units [list $inst]
  }
}

# ----------------------------------------------------------------------------
# Order by placement
# ----------------------------------------------------------------------------

# A serpentine over horizontal bands gives one path through every flip-flop.
# Cutting it into equal runs keeps each chain in one part of the core.
set band [expr {40.0 * $dbu}]
set keyed {}
foreach unit $units {
  lassign [[lindex $unit 0] getLocation] x y
  set row [expr {int($y / $band)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $unit]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
  lappend ordered [lindex $item 2]
}

# ----------------------------------------------------------------------------
# Cut into balanced chains
# ----------------------------------------------------------------------------

set total [llength $flops]
set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set members {}
  while {[llength $members] < $length} {
    set unit [lindex $ordered 0]

    # A pair that would overrun the chain swaps with the next single flop
    if {[llength $members] + [llength $unit] > $length} {
      for {set index 1} {$index < [llength $ordered]} {incr index} {
        if {[llength [lindex $ordered $index]] == 1} break
      }
      set unit [lindex $ordered $index]
      set ordered [lreplace $ordered $index $index]
    } else {
      set ordered [lrange $ordered 1 end]
    }
    lappend members {*}$unit
  }
  lappend chain_flops $members
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# Flip-flops without a reset in the RTL have their reset pin on a tie cell.
# Each chain ends on a clk_core flip-flop with a reset of its own, the one of
# its chain nearest to the chain's last flip-flop, so that scan_out is known
# from reset on in functional mode. The scan outputs are timed on clk_core,
# so an hclk register at a chain's end is a crossing into an output port:
# in R30 revision A's chain 6 ended on u_cdc_status.destination_data[11],
# and sign-off's crossing check failed on it.
proc clocked_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $inst
      }
      continue
    }
    if {![string match sg13g2_*lgcp* $master] && ![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[clocked_behind [$output getNet]]
      }
    }
  }
  return $found
}

set test_clock_mux [$block findInst u_hclk_mux.u_cell]
if {$test_clock_mux eq "NULL"} {
  utl::error FLW 933 "Test clock multiplexer u_hclk_mux.u_cell not found"
}
set ::hclk_flops [dict create]
foreach inst [clocked_behind [[$test_clock_mux findITerm X] getNet]] {
  dict set ::hclk_flops $inst 1
}
if {[dict size $::hclk_flops] == 0} {
  utl::error FLW 934 "No flip-flop found behind the test clock multiplexer"
}
puts "Scan chain ends: [dict size $::hclk_flops] hclk flip-flops left out"

proc can_end_chain {inst} {
  if {[dict exists $::hclk_flops $inst]} {
    return 0
  }
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set paired [concat [dict keys $second_of] [dict values $second_of]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_flops $chain]
  set last [lindex $members end]
  if {[can_end_chain $last]} continue

  lassign [$last getLocation] last_x last_y
  set nearest ""
  foreach inst $members {
    if {$inst in $paired || ![can_end_chain $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest ne ""} {
    set index [lsearch -exact $members $nearest]
    lset chain_flops $chain [concat [lreplace $members $index $index] [list $nearest]]
    continue
  }

  # A chain over a part of the core that holds no flip-flop that can end it
  # trades a single flip-flop near its end for the nearest one with a
  # reset from another chain, which then ends it. Both chains keep their
  # lengths, and no synchronizer pair is split.
  for {set other 0} {$other < $chains} {incr other} {
    if {$other == $chain} continue
    foreach inst [lrange [lindex $chain_flops $other] 0 end-1] {
      if {$inst in $paired || ![can_end_chain $inst]} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
        set nearest_chain $other
      }
    }
  }
  set traded ""
  foreach inst [lreverse $members] {
    if {$inst ni $paired} {
      set traded $inst
      break
    }
  }
  if {$nearest eq "" || $traded eq ""} {
    utl::error FLW 932 "No clk_core flip-flop with a reset can end scan chain $chain"
  }
  set other_members [lindex $chain_flops $nearest_chain]
  lset other_members [lsearch -exact $other_members $nearest] $traded
  lset chain_flops $nearest_chain $other_members
  set index [lsearch -exact $members $traded]
  lset chain_flops $chain [concat [lreplace $members $index $index] [list $nearest]]
  puts "Scan chain $chain ends on [$nearest getName] from chain $nearest_chain"
}

# ----------------------------------------------------------------------------
# Chain starts
# ----------------------------------------------------------------------------

# Each chain also starts on a clk_core flip-flop, the single one of its chain
# nearest to its first flip-flop. The scan inputs are timed on clk_core, so
# an hclk register at a chain's start is a crossing from an input port under
# the 8 ns crossing bound, which the scan input budget of 5 ns after the
# clk_core reference leaves no room to meet: in R38 revision B's chain 7
# started on u_cdc_status.destination_data[20], and sign-off's setup in func
# missed by 0.525 ns at its scan data pin.
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_flops $chain]
  set first   [lindex $members 0]
  if {![dict exists $::hclk_flops $first]} continue

  lassign [$first getLocation] first_x first_y
  set nearest ""
  foreach inst [lrange $members 1 end-1] {
    if {$inst in $paired || [dict exists $::hclk_flops $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 935 "No clk_core flip-flop can start scan chain $chain"
  }
  set index [lsearch -exact $members $nearest]
  lset chain_flops $chain [concat [list $nearest] [lreplace $members $index $index]]
  puts "Scan chain $chain starts on [$nearest getName] in place of [$first getName]"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set net_index 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_flops $chain]

  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $source
    set output [$inst findITerm Q]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_link_[incr net_index]"]
      $output connect $source
    }
  }

  # The RTL ties scan_out low. The tie cell goes, and the port hangs on the
  # last flip-flop of the chain.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[[$tie getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  $port connect $source

  puts $report [format "chain %d  %5d flip-flops  first %s  last %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts [format "Scan chain %d: %d flip-flops" $chain [llength $members]]
}
close $report
