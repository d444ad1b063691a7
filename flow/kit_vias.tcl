# ============================================================================
# kit_vias.tcl
# Kit via resistance for extraction
# ============================================================================

# The platform's RC settings give a cut of Via1 to Via4 2 ohms, a tenth of
# the kit's value, and the flow keeps that on the cut layers of every
# database it writes. Extraction reads the via definitions instead, which
# hold the LEF's values. Each session that extracts sources this file after
# read_db, and the cut layers and the via definitions take the values of
# the kit's technology LEF, so that no value that the flow sets can reach
# the parasitics. No database is written back.
set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

if {[catch {open $tech_lef} lef_file]} {
  utl::error FLW 970 "Cannot read the kit's technology LEF $tech_lef"
}
set lef_lines [split [read $lef_file] \n]
close $lef_file

# Cut layers and via definitions of the LEF
set lef_cuts    [dict create]
set lef_vias    [dict create]
set lef_section ""
set lef_kind    ""
foreach lef_line $lef_lines {
  set lef_line [string trim [regsub {#.*$} $lef_line ""]]
  if {[regexp {^LAYER\s+(\S+)$} $lef_line -> section_name]} {
    set lef_section $section_name
    set lef_kind    layer
  } elseif {[regexp -nocase {^VIA\s+(\S+)(\s+DEFAULT)?$} $lef_line -> section_name]} {
    set lef_section $section_name
    set lef_kind    via
  } elseif {$lef_section ne "" && $lef_line eq "END $lef_section"} {
    set lef_section ""
  } elseif {$lef_section ne "" && [regexp {^TYPE\s+CUT\s*;$} $lef_line]} {
    set lef_kind cut
  } elseif {$lef_section ne "" && [regexp {^RESISTANCE\s+(\S+)\s*;$} $lef_line -> resistance]} {
    if {$lef_kind eq "cut"} {
      dict set lef_cuts $lef_section $resistance
    } elseif {$lef_kind eq "via"} {
      dict set lef_vias $lef_section $resistance
    }
  }
}

proc kit_resistance {values name kind} {
  if {![dict exists $values $name]} {
    utl::error FLW 971 "No RESISTANCE for the $kind $name in $::tech_lef"
  }
  set resistance [dict get $values $name]
  if {![string is double -strict $resistance] || $resistance <= 0} {
    utl::error FLW 972 "The $kind $name has RESISTANCE $resistance in $::tech_lef"
  }
  return $resistance
}

# Cut layers between routing layers
set cut_changes {}
foreach via_layer [[ord::get_db_tech] getLayers] {
  if {[$via_layer getType] ne "CUT"} continue
  set lower_layer [$via_layer getLowerLayer]
  if {$lower_layer eq "NULL" || [$lower_layer getRoutingLevel] == 0} continue

  set resistance [kit_resistance $lef_cuts [$via_layer getName] "cut layer"]
  lappend cut_changes [format "%s %g (was %g)" [$via_layer getName] $resistance [$via_layer getResistance]]
  $via_layer setResistance $resistance
}

# Via definitions, which extraction reads
set via_values  {}
set via_changed 0
foreach via [[ord::get_db_tech] getVias] {
  set resistance [kit_resistance $lef_vias [$via getName] "via"]
  if {$resistance != [$via getResistance]} {
    incr via_changed
  }
  lappend via_values $resistance
  $via setResistance $resistance
}

if {[llength $cut_changes] == 0 || [llength $via_values] == 0} {
  utl::error FLW 973 "The database holds [llength $cut_changes] cut layers and [llength $via_values] via definitions"
}
puts [format "Kit via resistance in ohms from %s: cut layers %s, %d via definitions %g to %g, %d of them changed" \
  $tech_lef [join $cut_changes {, }] [llength $via_values] \
  [tcl::mathfunc::min {*}$via_values] [tcl::mathfunc::max {*}$via_values] $via_changed]
