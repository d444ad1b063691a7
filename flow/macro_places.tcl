# ============================================================================
# macro_places.tcl
# SRAM places derived from the core outline
# ============================================================================

# Edge of a master that carries its signal pins, as placed in R0
proc pin_edge {master} {
  set pin_y {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
  return [expr {$mean < [$master getHeight] / 2.0 ? "south" : "north"}]
}

# Coordinate in um rounded to the manufacturing grid
proc on_grid {value step} {
  return [expr {round($value / $step) * $step}]
}

# Orientation that turns the pin edge of a master to the given side
proc facing {master side} {
  return [expr {[pin_edge $master] eq $side ? "R0" : "MX"}]
}

# Lower-left corner in um and orientation of every SRAM, keyed by instance
# name. The stores hold the west corners, the stacks the north and south
# rows, and the bank pairs sit between the stack rows with the crossbar
# channel between them. The two macros of a pair stand pair_gap apart,
# because abutted edges break the kit's Metal1 and NWell spacing rules. Space left over in width goes half to the channel
# west of the cluster and half to the readout at the east edge. Space left
# over in height goes half to the crossbar channel and a quarter to each
# channel between a stack row and its bank pair.
proc macro_places {block channel_min pair_gap} {
  set dbu  [$block getDbUnitsPerMicron]
  set step [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]

  # Instances by role, in name order
  set roles {
    store RM_IHPSG13_1P_256x64_c2_bm_bist
    bank  RM_IHPSG13_1P_512x16_c2_bm_bist
    stack RM_IHPSG13_1P_256x16_c2_bm_bist
  }
  set expected {store 2 bank 4 stack 4}
  foreach {role master_name} $roles {
    set names {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        lappend names [$inst getName]
        set master($role) [$inst getMaster]
      }
    }
    if {[llength $names] != [dict get $expected $role]} {
      utl::error FLW 901 "Floorplan expects [dict get $expected $role] $master_name, found [llength $names]"
    }
    set instances($role) [lsort -dictionary $names]
    set width($role)  [expr {[$master($role) getWidth] / double($dbu)}]
    set height($role) [expr {[$master($role) getHeight] / double($dbu)}]
  }

  # Columns
  set cluster_width [expr {2 * max($width(bank), $width(stack)) + $pair_gap}]
  set spare_x       [expr {$core_x1 - $core_x0 - $width(store) - $cluster_width}]
  set west_channel  [expr {$spare_x / 2.0}]
  set cluster_x     [on_grid [expr {$core_x0 + $width(store) + $west_channel}] $step]

  # Rows
  set spare_y          [expr {$core_y1 - $core_y0 - 2 * $height(stack) - 2 * $height(bank)}]
  set stack_channel    [expr {max($channel_min, $spare_y / 4.0)}]
  set crossbar_channel [expr {$spare_y - 2 * $stack_channel}]
  set north_bank_y     [on_grid [expr {$core_y1 - $height(stack) - $stack_channel - $height(bank)}] $step]
  set south_bank_y     [on_grid [expr {$core_y0 + $height(stack) + $stack_channel}] $step]

  foreach {name size} [list "west channel" $west_channel "readout room" $west_channel \
                            "crossbar channel" $crossbar_channel] {
    if {$size < $channel_min} {
      utl::error FLW 904 "Core too small: $name of [format %.1f $size] um"
    }
  }

  # Stores face the descent area, stacks their walkers, banks the crossbar
  set places {}
  lassign $instances(store) north_store south_store
  dict set places $north_store [list $core_x0 [expr {$core_y1 - $height(store)}] [facing $master(store) south]]
  dict set places $south_store [list $core_x0 $core_y0 [facing $master(store) north]]

  foreach name $instances(bank) index {0 1 2 3} {
    set x [on_grid [expr {$cluster_x + ($index % 2) * ($width(bank) + $pair_gap)}] $step]
    if {$index < 2} {
      dict set places $name [list $x $north_bank_y [facing $master(bank) south]]
    } else {
      dict set places $name [list $x $south_bank_y [facing $master(bank) north]]
    }
  }

  foreach name $instances(stack) index {0 1 2 3} {
    set x [on_grid [expr {$cluster_x + ($index % 2) * ($width(stack) + $pair_gap)}] $step]
    if {$index < 2} {
      dict set places $name [list $x [expr {$core_y1 - $height(stack)}] [facing $master(stack) south]]
    } else {
      dict set places $name [list $x $core_y0 [facing $master(stack) north]]
    }
  }

  return $places
}
