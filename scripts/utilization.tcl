# ============================================================================
# utilization.tcl
# Standard-cell utilization of the core less the macros
# ============================================================================

# Usage: openroad -exit -no_splash scripts/utilization.tcl
# with UTILIZATION_DB naming the database and UTILIZATION_MAX the limit in
# percent (default 53, the specification's figure for revision B).

if {![info exists ::env(UTILIZATION_DB)] || ![file isfile $::env(UTILIZATION_DB)]} {
  puts "utilization FAIL no database ([expr {[info exists ::env(UTILIZATION_DB)] ? $::env(UTILIZATION_DB) : {UTILIZATION_DB unset}}])"
  exit 1
}
set database $::env(UTILIZATION_DB)
set limit    [expr {[info exists ::env(UTILIZATION_MAX)] ? $::env(UTILIZATION_MAX) : 53}]

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Areas by class
# ----------------------------------------------------------------------------

# Fill and decap cells are both CORE SPACER in the kit's LEF and are left
# out as fill. Every other core cell counts, tie cells, antenna diodes,
# clock and hold buffers included. The kit has no tap cells.
set count [dict create cells 0 fill 0 macros 0 unplaced 0]
set area  [dict create cells 0.0 fill 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set class macros
  } elseif {[$master isFiller]} {
    set class fill
  } else {
    set class cells
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + $size}]
  if {![$inst isPlaced]} {
    dict incr count unplaced
  }
}

set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set free_area [expr {$core_area - [dict get $area macros]}]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

puts "database          $database"
puts [format "core              %12.0f um2" $core_area]
puts [format "macros            %12.0f um2  %6d instances" [dict get $area macros] [dict get $count macros]]
puts [format "core less macros  %12.0f um2" $free_area]
puts [format "standard cells    %12.0f um2  %6d instances" [dict get $area cells] [dict get $count cells]]
puts [format "fill, left out    %12.0f um2  %6d instances" [dict get $area fill] [dict get $count fill]]

set faults {}
if {[dict get $count cells] == 0} {
  lappend faults "no standard cells"
}
if {[dict get $count macros] == 0} {
  lappend faults "no macros"
}
if {[dict get $count unplaced] > 0} {
  lappend faults "[dict get $count unplaced] instances unplaced"
}
if {$free_area <= 0} {
  lappend faults "no core area outside the macros"
}
if {[llength $faults]} {
  puts "utilization FAIL cannot be computed: [join $faults {, }]"
  exit 1
}

set utilization [expr {100.0 * [dict get $area cells] / $free_area}]
if {$utilization > $limit} {
  puts [format "utilization FAIL %.2f%% against a limit of %s%%" $utilization $limit]
  exit 1
}
puts [format "utilization pass %.2f%% against a limit of %s%%" $utilization $limit]
