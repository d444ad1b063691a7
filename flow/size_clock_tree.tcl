# ============================================================================
# size_clock_tree.tcl
# Cluster buffers sized to their loads
# ============================================================================

# The tree builder builds every level with CLOCK_TREE_BUFFER. A cluster
# buffer, which drives register or SRAM clock pins, carries only its
# cluster's wire and pins, so it takes the smallest cell of
# CLOCK_BUFFER_CELLS whose slew at every pin it drives stays within
# CLOCK_SLEW_TARGET at the typical corner, the corner of sign-off's clock
# slew limit. The levels above take the tree buffer, the repeaters that
# repair_clock_nets put on long clock wires included, which it had made
# sg13g2_buf_1 at up to 0.26 ns of slew. Sized by slew alone, the levels
# above took sg13g2_buf_2 on wires of 40 fF, at 0.28 ns a stage at the slow
# corner, and the latest sink moved from 2.8 to 4.3 ns. The tree builder's
# delay buffers (delaybuf_) drive one buffer each and take the tree buffer
# too, where it had given them sg13g2_buf_16. Sized by slew like cluster
# buffers, they took sg13g2_buf_2 and moved the latest sink 0.21 ns later
# in revision A's trial. The flow sources this file inside a procedure, so
# what the procedures share is global.
set ::clock_buffer_cells $::env(CLOCK_BUFFER_CELLS)
set ::typical_scene      [lsearch -inline -glob [sta::scenes] typ*]
if {$::typical_scene eq ""} {
  utl::error FLW 961 "No typical scene among [sta::scenes]"
}

# Worst typical slew, either edge, at the pins that an instance drives
proc driven_slew {inst} {
  set worst 0.0
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set sta_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      foreach vertex [$sta_pin vertices] {
        foreach edge {rise fall} {
          set slew [$vertex slew_scenes_string $edge [sta::find_scenes $::typical_scene] max 0 4]
          set worst [expr {max($worst, $slew)}]
        }
      }
    }
  }
  return $worst
}

# The database swap keeps the estimated parasitics valid, where the
# resizer's replace_cell left them inconsistent for the next estimate
proc use_cell {inst cell} {
  if {[[$inst getMaster] getName] ne $cell} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
  }
}

# A cluster buffer, and a buffer that is there for its delay in a
# balancing chain, ahead of early sinks or in the test clock chain, takes
# the smallest cell that keeps the slew target
proc size_clock_buffer {inst} {
  foreach cell $::clock_buffer_cells {
    use_cell $inst $cell
    if {[driven_slew $inst] <= $::env(CLOCK_SLEW_TARGET)} {
      return $cell
    }
  }
  return $cell
}

# A cluster buffer drives at least one register or SRAM clock pin
proc is_cluster_buffer {inst} {
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match sg13g2_*lgcp_* [$master getName]])} {
        return 1
      }
    }
  }
  return 0
}

# Clock buffers of both clocks, as drivers of the clock networks' nets
source [file join [file dirname [info script]] clock_nets.tcl]
proc clock_buffers {} {
  set buffers {}
  foreach net [clock_network_nets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      lappend buffers [$driver getInst]
    }
  }
  return $buffers
}

proc clock_cell_census {label buffers} {
  set counts [dict create]
  set area   0.0
  foreach inst $buffers {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set text ""
  foreach cell [lsort [dict keys $counts]] {
    append text [format " %s %d" $cell [dict get $counts $cell]]
  }
  puts [format "Clock buffers %s: %d, %.0f um2,%s" $label [llength $buffers] $area $text]
}

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set clock_buffers [clock_buffers]
clock_cell_census "before sizing" $clock_buffers

set tree_master [[ord::get_db] findMaster $::env(CLOCK_TREE_BUFFER)]
set tree_area   [expr {[$tree_master getWidth] * [$tree_master getHeight]}]
set clusters 0
set delays   0
foreach inst $clock_buffers {
  if {[is_cluster_buffer $inst]} {
    size_clock_buffer $inst
    incr clusters
  } elseif {[string match delaybuf_* [$inst getName]]} {
    use_cell $inst $::env(CLOCK_TREE_BUFFER)
    incr delays
  } elseif {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] < $tree_area} {
    use_cell $inst $::env(CLOCK_TREE_BUFFER)
  }
}
estimate_parasitics -placement
clock_cell_census "after sizing $clusters cluster buffers and setting $delays delay buffers" $clock_buffers

set worst 0.0
foreach inst $clock_buffers {
  set worst [expr {max($worst, [driven_slew $inst])}]
}
puts [format "Clock buffer slew after sizing: worst %.3f ns typical, target %.3f ns" $worst $::env(CLOCK_SLEW_TARGET)]
