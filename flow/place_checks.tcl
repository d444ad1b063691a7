# ============================================================================
# place_checks.tcl
# Stop the flow on unconstrained or unpowered placement
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow has both clocks on the hclk domain, so only endpoints without any
# constraint and registers without any clock count here
set errors [sta::check_timing_cmd 0 0 0 1 1 0 0]
foreach error $errors {
  puts "Constraint check: [lindex $error 0]"
  foreach object [lrange $error 1 20] {
    puts "  $object"
  }
}
if {[llength $errors]} {
  utl::error FLW 941 "Unconstrained endpoints or unclocked registers after global placement"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 942 "Macro [$inst getName] lies outside the core"
  }
  if {$x % $grid || $y % $grid} {
    utl::error FLW 943 "Macro [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 944 "Macro [$inst getName] is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] &&
        [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      utl::error FLW 945 "Macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Port buffers from this step join the supply nets by the grid's own rules
global_connect

set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unpowered]} {
  utl::error FLW 946 "[llength $unpowered] supply pins unconnected, first [lrange $unpowered 0 9]"
}
puts "Placement checks: constraints, [llength $macros] macros and supplies clean"
