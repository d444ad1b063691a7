# ============================================================================
# floorplan.tcl
# SRAM placement, halos and channels
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set halo         20.0
set channel_min  80.0
set pair_gap     4.80

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] macro_places.tcl]

set macros {}
dict for {name place} [macro_places $block $channel_min $pair_gap] {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact

  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  lappend macros $inst

  set box [$inst getBBox]
  puts [format "Macro %-36s %-32s x %8.2f  y %8.2f  %s" $name [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# The macros of a pair stand pair_gap apart, every other pair of macros
# facing each other keeps a routing channel of at least channel_min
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
    if {abs($gap - $pair_gap) > 0.01 && $gap < $channel_min && min($gap_x, $gap_y) < 0} {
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
