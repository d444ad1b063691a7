# ============================================================================
# macro_diodes.tcl
# Diodes beside SRAM pins and the gates they drive
# ============================================================================

# A diffusion protects a gate from antenna charge only on the layers from
# the one on which it joins the gate's wire, and the gates and inner wires
# of an SRAM count as well. The routing checks see an SRAM only through its
# LEF, so a net into an SRAM can break the rule in the GDS while they pass.
# Every SRAM input therefore gets an sg13g2_antennanp of its own beside it,
# and so does every gate that an SRAM output drives, whatever the route.
#
# A repair that splits such a net leaves the diode on one side, so each
# stage that edits nets places diodes again after its repairs. Only a pin
# without a diode of its own on its net within reach gets a new one. The
# reach of an SRAM input covers its 20 um halo, in which no row lies, and
# the crowded rows below the pins: on revision B's placement the farthest
# legalized diode stood 69.5 um from its pin, and 21.4 um from its gate.
set ::macro_diode_master     sg13g2_antennanp
set ::macro_diode_reach_pin  80.0
set ::macro_diode_reach_gate 25.0

# Pins that need a diode, each as {iterm reach}
proc macro_diode_targets {} {
  set block   [ord::get_db_block]
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

      if {[$iterm isInputSignal]} {
        lappend targets [list $iterm $::macro_diode_reach_pin]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq $::macro_diode_master} continue
          lappend targets [list $load $::macro_diode_reach_gate]
        }
      }
    }
  }
  return $targets
}

# Each pin with the nearest diode on its net that no other pin has taken,
# as {iterm reach diode distance}, with diode NULL when none is left
proc macro_diode_assignment {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set taken [dict create]
  set pairs {}
  foreach target [macro_diode_targets] {
    lassign $target iterm reach
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set nearest  NULL
    set distance -1
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] getName] ne $::macro_diode_master || [dict exists $taken [$inst getId]]} continue
      lassign [$inst getLocation] dx dy
      set here [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
      if {$nearest eq "NULL" || $here < $distance} {
        set nearest  $inst
        set distance $here
      }
    }
    if {$nearest ne "NULL"} {
      dict set taken [$nearest getId] 1
    }
    lappend pairs [list $iterm $reach $nearest $distance]
  }
  return $pairs
}

# New diodes at their pins, left for the next legalization. The prefix keeps
# the names of each stage apart.
proc place_macro_diodes {prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  if {$master eq "NULL"} {
    utl::error FLW 970 "No master $::macro_diode_master for the SRAM diodes"
  }

  set added 0
  set pairs [macro_diode_assignment]
  foreach pair $pairs {
    lassign $pair iterm reach diode distance
    if {$diode ne "NULL" && $distance <= $reach} continue

    set net [$iterm getNet]
    if {[$net isDoNotTouch]} {
      utl::error FLW 971 "SRAM pin net [$net getName] is dont_touch and cannot take a diode"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    incr added
    set name ${prefix}_macro_diode_$added
    if {[$block findInst $name] ne "NULL"} {
      utl::error FLW 972 "Instance $name exists already"
    }
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
  puts "Macro diodes ($prefix): $added added for [llength $pairs] SRAM pins and gates on SRAM outputs"
  return $added
}

# After legalization, the pins farthest from their own diodes
proc report_macro_diodes {prefix} {
  set farthest [dict create pin 0.0 gate 0.0]
  set beyond   0
  set missing  0
  set pairs    [macro_diode_assignment]
  foreach pair $pairs {
    lassign $pair iterm reach diode distance
    set kind [expr {$reach == $::macro_diode_reach_pin ? "pin" : "gate"}]
    if {$diode eq "NULL"} {
      incr missing
      continue
    }
    dict set farthest $kind [expr {max([dict get $farthest $kind], $distance)}]
    if {$distance > $reach} {
      incr beyond
    }
  }
  puts [format "Macro diodes (%s): %d pins, farthest diode %.1f um from an SRAM input and %.1f um from a gate, %d beyond reach" \
    $prefix [llength $pairs] [dict get $farthest pin] [dict get $farthest gate] $beyond]
  if {$missing} {
    utl::error FLW 973 "$missing SRAM pins or gates on SRAM outputs have no diode of their own"
  }
}
