# ============================================================================
# floorplan.tcl
# SRAM placement, halos and channels
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set halo         20.0
set channel_min  80.0

# ----------------------------------------------------------------------------
# Macro table
# ----------------------------------------------------------------------------

# Lower-left corners in die coordinates. Every macro has its pins on its
# south edge, so R0 faces them south and MX faces them north.
set macro_table {
  RM_IHPSG13_1P_256x64_c2_bm_bist {
    {  40.0  921.0 R0 }
    {  40.0   40.0 MX }
  }
  RM_IHPSG13_1P_512x16_c2_bm_bist {
    { 905.0  640.0 R0 }
    {1141.8  640.0 R0 }
    { 905.0  240.0 MX }
    {1141.8  240.0 MX }
  }
  RM_IHPSG13_1P_256x16_c2_bm_bist {
    { 905.0  921.0 R0 }
    {1141.8  921.0 R0 }
    { 905.0   40.0 MX }
    {1141.8   40.0 MX }
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Instances of one master are taken in name order, so store, bank and
# walker index 0 comes first (u_buffer_0, u_bank_0, u_walker[0]).
set macros   {}
set intended {}
dict for {master_name places} $macro_table {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] != [llength $places]} {
    utl::error FLW 901 "Floorplan expects [llength $places] $master_name, found [llength $names]"
  }

  foreach name $names place $places {
    lassign $place x y orientation

    # The placer moves a macro onto its pin grid. The second macro of an
    # abutted pair is placed exactly at its partner's edge instead.
    set partner ""
    foreach {other other_x other_y other_width} $intended {
      if {abs($other_y - $y) < 0.01 && abs($other_x + $other_width - $x) < 0.01} {
        set partner $other
      }
    }
    if {$partner eq ""} {
      place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    } else {
      set edge [expr {[[$partner getBBox] xMax] / double($dbu)}]
      place_macro -macro_name $name -location [list $edge $y] -orientation $orientation -exact
    }

    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    lappend macros $inst
    lappend intended $inst $x $y [expr {[[$inst getMaster] getWidth] / double($dbu)}]

    set box [$inst getBBox]
    puts [format "Macro %-36s %-32s x %8.2f  y %8.2f  %s" $name $master_name \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
  }
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Abutted pairs touch, every other pair of macros facing each other keeps
# a routing channel of at least channel_min
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {$first eq $second} continue
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax]) / double($dbu)}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) / double($dbu)}]
    if {$gap_x < 0 && $gap_y < 0} {
      utl::error FLW 902 "Macros [$first getName] and [$second getName] overlap"
    }
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap > 0.01 && $gap < $channel_min && min($gap_x, $gap_y) < 0} {
      utl::error FLW 903 "Channel of $gap um between [$first getName] and [$second getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# A placement blockage covers halo um beyond every macro edge that faces the
# core, clipped to the core. Where the core edge lies closer than that, the
# blockage fills the strip, so that no cell is stranded there.
set halo_dbu [expr {round($halo * $dbu)}]
set halo_count 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set strips [list \
    [list [expr {$x0 - $halo_dbu}] $y0 $x0 $y1] \
    [list $x1 $y0 [expr {$x1 + $halo_dbu}] $y1] \
    [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] [expr {$x1 + $halo_dbu}] $y0] \
    [list [expr {$x0 - $halo_dbu}] $y1 [expr {$x1 + $halo_dbu}] [expr {$y1 + $halo_dbu}]]]

  foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    set sx0 [expr {max($sx0, [$core xMin])}]
    set sy0 [expr {max($sy0, [$core yMin])}]
    set sx1 [expr {min($sx1, [$core xMax])}]
    set sy1 [expr {min($sy1, [$core yMax])}]
    if {$sx1 <= $sx0 || $sy1 <= $sy0} continue

    # Skip a strip that lies wholly inside an abutting macro
    set covered 0
    foreach other $macros {
      set o [$other getBBox]
      if {$other ne $inst && $sx0 >= [$o xMin] && $sx1 <= [$o xMax] && $sy0 >= [$o yMin] && $sy1 <= [$o yMax]} {
        set covered 1
      }
    }
    if {$covered} continue

    odb::dbBlockage_create $block $sx0 $sy0 $sx1 $sy1
    incr halo_count
  }
}
puts "Macro halos: $halo_count placement blockages of $halo um"
