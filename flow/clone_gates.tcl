# ============================================================================
# clone_gates.tcl
# Leaf clock gates split by placement before the tree
# ============================================================================

# Synthesis gives one leaf gate to each register enable, and some of them
# clock several hundred registers. The tree builder then hangs a tree of
# seven levels behind a weak gate, which set the insertion delay in R11.
# Each leaf gate with more than LEAF_GATE_MAX_FLOPS registers is cloned,
# one clone to each cluster of its registers, cut by location along the
# longer side. A cluster whose registers lie more than LEAF_GATE_MAX_SPAN
# apart (half perimeter) is cut again by location. In R27 the tree of a
# gate of 33 registers spread over 1,550 um crossed the core through ten
# buffers, and its last register arrived 0.67 ns after the latest sink of
# any other branch. A seven-register hclk gate put one register behind
# three levels and three repeaters, 0.2 ns after every clk_core sink in
# the scan modes. Every clone shares the gate's clock, enable and test
# enable.
set block      [ord::get_db_block]
set gate_cell  [[ord::get_db] findMaster sg13g2_slgcp_1]
set max_sinks  $::env(LEAF_GATE_MAX_FLOPS)
set max_span   [expr {round($::env(LEAF_GATE_MAX_SPAN) * [$block getDbUnitsPerMicron])}]

# Register clock pins split into parts clusters
proc split_sinks {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }

  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]

  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] $sink]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }

  set lower_parts [expr {$parts / 2}]
  set cut [expr {round([llength $sorted] * double($lower_parts) / $parts)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $lower_parts] \
                 [split_sinks [lrange $sorted $cut end] [expr {$parts - $lower_parts}]]]
}

# Half perimeter of the box around a group of pins, in database units
proc span {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Groups cut in two until each spans at most max_span
proc split_by_span {sinks max_span} {
  if {[llength $sinks] <= 1 || [span $sinks] <= $max_span} {
    return [list $sinks]
  }
  set groups {}
  foreach half [split_sinks $sinks 2] {
    lappend groups {*}[split_by_span $half $max_span]
  }
  return $groups
}

# Centre of a group of pins, as a location in database units
proc centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Leaf gates only: the root gates stand in their wrappers
set leaf_gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_cell && ![string match "u_*_gate*" [$inst getName]]} {
    lappend leaf_gates $inst
  }
}

set clone_count 0
foreach gate $leaf_gates {
  set clock_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach pin [$clock_net getITerms] {
    if {[$pin getInst] ne $gate} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks] <= $max_sinks && [span $sinks] <= $max_span} continue

  set groups {}
  foreach group [split_sinks $sinks [expr {([llength $sinks] + $max_sinks - 1) / $max_sinks}]] {
    lappend groups {*}[split_by_span $group $max_span]
  }
  set parts [llength $groups]

  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name  "[$gate getName]_clone_$index"
    set clone [odb::dbInst_create $block $gate_cell $name]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }

    set clone_net [odb::dbNet_create $block "${name}_clock"]
    [$clone findITerm GCLK] connect $clone_net
    foreach pin $group {
      $pin disconnect
      $pin connect $clone_net
    }

    $clone setLocation {*}[centre $group]
    $clone setPlacementStatus PLACED
    incr clone_count
  }

  $gate setLocation {*}[centre [lindex $groups 0]]
  puts [format "Leaf gate %-24s %4d registers in %d clusters" [$gate getName] [llength $sinks] $parts]
}
puts "Leaf gate clones: $clone_count"

global_connect
detailed_placement
check_placement
