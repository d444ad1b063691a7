# ============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ============================================================================

# Usage: openroad -exit -no_splash scripts/check_floorplan.tcl
# with PLACED_DB naming the database, and FLOW_CONFIG, FLOORPLAN_TCL and
# PDN_TCL naming the settings (defaults: the project's own).

set project  [file dirname [file dirname [file normalize [info script]]]]
set database $::env(PLACED_DB)
set config   [expr {[info exists ::env(FLOW_CONFIG)]   ? $::env(FLOW_CONFIG)   : "$project/flow/config.mk"}]
set floorplan_script [expr {[info exists ::env(FLOORPLAN_TCL)] ? $::env(FLOORPLAN_TCL) : "$project/flow/floorplan.tcl"}]
set pdn_script       [expr {[info exists ::env(PDN_TCL)]       ? $::env(PDN_TCL)       : "$project/flow/pdn.tcl"}]

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set failures 0
proc verdict {name passed figure} {
  upvar failures failures
  puts [format "%-12s %-5s %s" $name [expr {$passed ? "pass" : "FAIL"}] $figure]
  if {!$passed} {
    incr failures
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc setting {text name} {
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
    error "check_floorplan: $name is not set"
  }
  return $value
}

set config_text [read_text $config]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard-cell area over the core less the macros, fill left out
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set utilization_max [setting $config_text UTILIZATION_MAX]
verdict utilization [expr {$utilization <= $utilization_max}] [format \
  "%.1f%% (limit %s%%), %d cells of %.0f um2, core %.0f um2, macros %.0f um2" \
  $utilization $utilization_max $cell_count $cell_area $core_area $macro_area]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The intended places are derived again from the core outline by the
# floorplan's own procedure
set floorplan_text [read_text $floorplan_script]
regexp {set channel_min\s+([0-9.]+)} $floorplan_text -> channel_min
regexp {set pair_gap\s+([0-9.]+)} $floorplan_text -> pair_gap
source [file join [file dirname $floorplan_script] macro_places.tcl]
set intended [macro_places $block $channel_min $pair_gap]

set misplaced {}
set placed 0
foreach inst $macros {
  set name [$inst getName]
  if {![dict exists $intended $name]} {
    lappend misplaced "$name has no place"
    continue
  }
  lassign [dict get $intended $name] x y orientation
  set box [$inst getBBox]
  set dx [expr {abs([$box xMin] / double($dbu) - $x)}]
  set dy [expr {abs([$box yMin] / double($dbu) - $y)}]
  if {[$inst getOrient] ne $orientation || $dx > 0.5 || $dy > 0.5} {
    lappend misplaced "$name [$inst getOrient] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
  } else {
    incr placed
  }
}
if {[dict size $intended] != [llength $macros]} {
  lappend misplaced "[llength $macros] macros for [dict size $intended] places"
}

# Macros side by side stand pair_gap apart or leave a channel of channel_min
set narrow {}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {$first eq $second} continue
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax]) / double($dbu)}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) / double($dbu)}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {abs($gap - $pair_gap) > 0.01 && $gap < $channel_min && min($gap_x, $gap_y) < 0} {
      lappend narrow "[$first getName] and [$second getName] [format %.1f $gap] um apart"
    }
  }
}
verdict macros [expr {![llength $misplaced]}] \
  "$placed of [llength $macros] at their place and orientation [join $misplaced {; }]"
verdict channels [expr {![llength $narrow]}] \
  "every channel between macros $pair_gap um or at least $channel_min um [join [lrange $narrow 0 4] {; }]"

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# Each macro edge that faces the core needs a placement blockage over the
# strip beyond it, as far as the halo or the core edge
regexp {set halo\s+([0-9.]+)} $floorplan_text -> halo
set halo_dbu [expr {round($halo * $dbu)}]
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}

set open_edges {}
set guarded 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set edges [dict create \
    west  [list [expr {$x0 - $halo_dbu}] $y0 $x0 $y1] \
    east  [list $x1 $y0 [expr {$x1 + $halo_dbu}] $y1] \
    south [list $x0 [expr {$y0 - $halo_dbu}] $x1 $y0] \
    north [list $x0 $y1 $x1 [expr {$y1 + $halo_dbu}]]]

  dict for {side strip} $edges {
    lassign $strip sx0 sy0 sx1 sy1
    set sx0 [expr {max($sx0, [$core xMin])}]
    set sy0 [expr {max($sy0, [$core yMin])}]
    set sx1 [expr {min($sx1, [$core xMax])}]
    set sy1 [expr {min($sy1, [$core yMax])}]
    if {$sx1 <= $sx0 || $sy1 <= $sy0} continue

    set abutted 0
    foreach other $macros {
      set o [$other getBBox]
      if {$other ne $inst && $sx0 >= [$o xMin] && $sx1 <= [$o xMax] && $sy0 >= [$o yMin] && $sy1 <= [$o yMax]} {
        set abutted 1
      }
    }
    if {$abutted} continue

    set covered 0
    foreach b $blockages {
      if {$sx0 >= [$b xMin] && $sx1 <= [$b xMax] && $sy0 >= [$b yMin] && $sy1 <= [$b yMax]} {
        set covered 1
      }
    }
    if {$covered} {
      incr guarded
    } else {
      lappend open_edges "[$inst getName] $side"
    }
  }
}
verdict halos [expr {![llength $open_edges]}] \
  "$guarded macro edges guarded by $halo um [join $open_edges {; }]"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set sides {
  s_axis_grad_  west
  m_axis_label_ east
  s_ahb_        north
  irq           north
  hresetn       north
  clk_core      north
  hclk          north
  core_rst_n    north
  scan_         south
  test_mode     south
}

set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  dict for {prefix side} $sides {
    if {[string first $prefix $name] == 0} {
      set expected $side
    }
  }

  set found "unplaced"
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} continue
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} {
      set found west
    } elseif {[$box xMax] >= [$die xMax]} {
      set found east
    } elseif {[$box yMin] <= [$die yMin]} {
      set found south
    } elseif {[$box yMax] >= [$die yMax]} {
      set found north
    } else {
      set found inside
    }
  }
  if {$found ne $expected} {
    lappend wrong "$name $found (wants [expr {$expected eq {} ? {no pin} : $expected}])"
  } else {
    incr checked
  }
}
verdict pins [expr {![llength $wrong]}] "$checked signal pins on their edge [join [lrange $wrong 0 9] {; }]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chains [setting $config_text SCAN_CHAINS]
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master_name]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} $master_name]} {
    lappend plain_flops [$inst getName]
  }
}

# A chain is followed from its input to its output. From each net the
# search passes through buffers and delay cells to the one SCD pin or the
# scan output that the chain continues to.
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set output_name "scan_out\[$chain\]"
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && !$ended && $length <= $scan_flops} {
    set next "NULL"
    set pending [list $net]
    while {[llength $pending]} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $output_name} {
          set ended 1
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master_name] && [[$iterm getMTerm] getName] eq "SCD"} {
          incr length
          set last [$inst getName]
          set next [[$inst findITerm Q] getNet]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master_name]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
    set net $next
  }
  if {!$ended} {
    lappend chain_faults "chain $chain does not reach $output_name"
  }
  if {[string match *first_stage* $last]} {
    lappend chain_faults "chain $chain ends on $last"
  }
  lappend lengths $length
}

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
set total  [tcl::mathop::+ {*}$lengths]
if {$total != $scan_flops} {
  lappend chain_faults "$total of $scan_flops scan flip-flops in chains"
}
if {[llength $plain_flops]} {
  lappend chain_faults "[llength $plain_flops] flip-flops without scan, first [lindex $plain_flops 0]"
}
verdict scan [expr {![llength $chain_faults] && $spread <= 1 && [llength $lengths] == $chains}] \
  "$chains chains of [join $lengths { }], spread $spread [join $chain_faults {; }]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals between Metal1 and Metal5 and the supply pins on TopMetal1, in the
# settings and in the database. TopMetal2 belongs to the SoC.
set tech [ord::get_db_tech]
set layer_faults {}
set min_layer [setting $config_text MIN_ROUTING_LAYER]
set max_layer [setting $config_text MAX_ROUTING_LAYER]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
foreach name [list $min_layer $max_layer] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level} {
    lappend layer_faults "signal layer $name"
  }
}

set pdn_text [read_text $pdn_script]
if {![regexp {define_pdn_grid\s+-name\s+\S+\s+-voltage_domains\s+\S+\s+-pins\s+(\S+)} $pdn_text -> pin_layer]} {
  set pin_layer none
}
if {$pin_layer ne "TopMetal1"} {
  lappend layer_faults "grid pins on $pin_layer"
}

foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {!$supply && $level > $top_level} {
        lappend layer_faults "[$bterm getName] on [[$box getTechLayer] getName]"
      }
      if {$supply && [[$box getTechLayer] getName] ne "TopMetal1"} {
        lappend layer_faults "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

set supply_top ""
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        set supply_top TopMetal2
      }
    }
  }
}
if {$supply_top ne ""} {
  lappend layer_faults "grid wires on TopMetal2"
}
verdict layers [expr {![llength $layer_faults]}] \
  "signals $min_layer to $max_layer, supply pins on $pin_layer [join [lrange $layer_faults 0 9] {; }]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "FLOORPLAN CHECK FAILED ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
