# ============================================================================
# clock_nets.tcl
# Clock nets held out of data repair
# ============================================================================

# The resizer buffered the clk_core port net ahead of the tree's root in
# R19. Each repair step from placement on therefore marks every net of both
# clock networks dont_touch while it runs. The mark is taken off
# afterwards, because the tree builder must still build on these nets and
# antenna repair must still add diodes.
#
# The networks are traced from the clock ports through buffers, inverters,
# clock gates entered at their clock pin and the test clock multiplexer, so
# that gated nets count before the tree builder has typed them as clock
# nets. Every net found is typed CLOCK, which the later repairs also read.
proc clock_network_nets {} {
  set block   [ord::get_db_block]
  set pending {}
  foreach port {clk_core hclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 960 "Clock port $port has no net"
    }
    lappend pending [$bterm getNet]
  }

  set found [dict create]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net

    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst   [$pin getInst]
      set master [[$inst getMaster] getName]
      set input  [[$pin getMTerm] getName]
      set passes [expr {
        [string match sg13g2_buf_* $master] ||
        [string match sg13g2_inv_* $master] ||
        ([string match sg13g2_*lgcp_* $master] && $input eq "CLK") ||
        ([string match sg13g2_mux2_* $master] && $input in {A0 A1})
      }]
      if {!$passes} continue
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return [dict values $found]
}

proc clock_nets_dont_touch {state} {
  set count 0
  foreach net [clock_network_nets] {
    $net setSigType CLOCK
    $net setDoNotTouch $state
    incr count
  }
  puts "Clock nets [expr {$state ? {held out of} : {returned to}}] repair: $count"
  return $count
}
