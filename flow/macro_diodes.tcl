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
# Sign-off's fanout limit of 8 leaves antenna diodes aside, but the flow's
# repairs count them. A net with five SRAM pins and their diodes would break
# the limit, the repair would split it and strand diodes on the far side,
# and the new diodes would break the limit again at the next repair, each
# time with one more buffer ahead of the SRAM. Each stage therefore takes
# the diodes off their nets before its repairs and joins them again after
# them. A pin takes back a diode from its own net first, then a free diode
# within reach, and gets a new one only when none is left. Diodes that no
# pin takes are removed. The reach of an SRAM input covers its 20 um halo,
# in which no row lies, and the crowded rows below the pins: on revision
# B's placement the farthest legalized diode stood 69.5 um from its pin,
# and 21.4 um from its gate.
set ::macro_diode_master     sg13g2_antennanp
set ::macro_diode_reach_pin  80.0
set ::macro_diode_reach_gate 25.0

# Nets that a diode left or joined since the diodes were taken off, which a
# repair on a routed database must route again
set ::macro_diode_changed_nets {}

proc macro_diodes {} {
  set diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *macro_diode_* [$inst getName]] && [[$inst getMaster] getName] eq $::macro_diode_master} {
      lappend diodes $inst
    }
  }
  return $diodes
}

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

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc diode_distance {diode x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$diode getLocation] dx dy
  return [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
}

# Every diode leaves its net, except on a dont_touch net, whose repairs
# are held anyway. Each keeps the name of its net for the return.
proc detach_macro_diodes {} {
  set ::macro_diode_changed_nets {}
  set ::macro_diode_home [dict create]
  set detached 0
  foreach diode [macro_diodes] {
    set pin [$diode findITerm A]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    dict set ::macro_diode_home [$diode getName] [$net getName]
    $pin disconnect
    incr detached
  }
  puts "Macro diodes off their nets for the repairs: $detached"
}

# Each pin takes the nearest diode on its own net, or else the nearest free
# diode, within reach. A pin with neither gets a new diode at the pin, left
# for the next legalization. The prefix keeps each stage's names apart.
proc place_macro_diodes {prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  if {$master eq "NULL"} {
    utl::error FLW 970 "No master $::macro_diode_master for the SRAM diodes"
  }
  if {![info exists ::macro_diode_home]} {
    set ::macro_diode_home [dict create]
  }

  set diodes  [macro_diodes]
  set targets [macro_diode_targets]
  set taken   [dict create]
  set counts  [dict create kept 0 moved 0 added 0 removed 0]

  # Diodes by the net that they are on or came from, and the free ones
  set by_net [dict create]
  set free   {}
  foreach diode $diodes {
    set diode_net [[$diode findITerm A] getNet]
    if {$diode_net ne "NULL"} {
      dict lappend by_net [$diode_net getName] $diode
      continue
    }
    lappend free $diode
    if {[dict exists $::macro_diode_home [$diode getName]]} {
      dict lappend by_net [dict get $::macro_diode_home [$diode getName]] $diode
    }
  }

  # Every pin looks on its own net first, and only then among the free
  # diodes, so that no pin takes another pin's diode
  set waiting {}
  foreach pass {own free} {
    set pending [expr {$pass eq "own" ? $targets : $waiting}]
    set waiting {}
    foreach target $pending {
      lassign $target iterm reach
      set net [$iterm getNet]
      lassign [pin_location $iterm] x y

      set candidates $free
      if {$pass eq "own"} {
        set candidates [expr {[dict exists $by_net [$net getName]] ? [dict get $by_net [$net getName]] : {}}]
      }
      set chosen  NULL
      set nearest $reach
      foreach diode $candidates {
        if {[dict exists $taken [$diode getName]]} continue
        set diode_net [[$diode findITerm A] getNet]
        if {$diode_net ne "NULL" && [$diode_net getName] ne [$net getName]} continue
        set distance [diode_distance $diode $x $y]
        if {$distance <= $nearest} {
          set chosen  $diode
          set nearest $distance
        }
      }
      if {$chosen eq "NULL" && $pass eq "own"} {
        lappend waiting $target
        continue
      }

      if {$chosen eq "NULL"} {
        if {[$net isDoNotTouch]} {
          utl::error FLW 971 "SRAM pin net [$net getName] is dont_touch and cannot take a diode"
        }
        dict incr counts added
        set name ${prefix}_macro_diode_[dict get $counts added]
        if {[$block findInst $name] ne "NULL"} {
          utl::error FLW 972 "Instance $name exists already"
        }
        set chosen [odb::dbInst_create $block $master $name]
        $chosen setLocation $x $y
        $chosen setPlacementStatus PLACED
        [$chosen findITerm A] connect $net
        lappend ::macro_diode_changed_nets [$net getName]
      } elseif {[[$chosen findITerm A] getNet] eq "NULL"} {
        [$chosen findITerm A] connect $net
        set home [expr {[dict exists $::macro_diode_home [$chosen getName]] ? [dict get $::macro_diode_home [$chosen getName]] : ""}]
        if {$home eq [$net getName]} {
          dict incr counts kept
        } else {
          dict incr counts moved
          lappend ::macro_diode_changed_nets $home [$net getName]
        }
      } else {
        dict incr counts kept
      }
      dict set taken [$chosen getName] 1
    }
  }

  # Diodes that no pin took
  foreach diode $diodes {
    if {[dict exists $taken [$diode getName]]} continue
    set net [[$diode findITerm A] getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} continue
    if {$net ne "NULL"} {
      lappend ::macro_diode_changed_nets [$net getName]
    } elseif {[dict exists $::macro_diode_home [$diode getName]]} {
      lappend ::macro_diode_changed_nets [dict get $::macro_diode_home [$diode getName]]
    }
    odb::dbInst_destroy $diode
    dict incr counts removed
  }
  set ::macro_diode_home [dict create]

  puts [format "Macro diodes (%s): %d pins, %d kept, %d moved to another pin, %d added, %d removed" \
    $prefix [llength $targets] [dict get $counts kept] [dict get $counts moved] [dict get $counts added] [dict get $counts removed]]
  return [dict get $counts added]
}

# After legalization, the pins farthest from their diodes
proc report_macro_diodes {prefix} {
  set farthest [dict create pin 0.0 gate 0.0]
  set missing  0
  set targets  [macro_diode_targets]
  set taken    [dict create]
  foreach target $targets {
    lassign $target iterm reach
    lassign [pin_location $iterm] x y
    set nearest NULL
    set best    0.0
    foreach other [[$iterm getNet] getITerms] {
      set diode [$other getInst]
      if {![string match *macro_diode_* [$diode getName]] || [dict exists $taken [$diode getName]]} continue
      set distance [diode_distance $diode $x $y]
      if {$nearest eq "NULL" || $distance < $best} {
        set nearest $diode
        set best    $distance
      }
    }
    if {$nearest eq "NULL"} {
      incr missing
      continue
    }
    dict set taken [$nearest getName] 1
    set kind [expr {$reach == $::macro_diode_reach_pin ? "pin" : "gate"}]
    dict set farthest $kind [expr {max([dict get $farthest $kind], $best)}]
  }
  puts [format "Macro diodes (%s): %d pins, farthest diode %.1f um from an SRAM input and %.1f um from a gate" \
    $prefix [llength $targets] [dict get $farthest pin] [dict get $farthest gate]]
  if {$missing} {
    utl::error FLW 973 "$missing SRAM pins or gates on SRAM outputs have no diode of their own"
  }
}
