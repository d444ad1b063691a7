# ============================================================================
# scan_replace.tcl
# Every flip-flop replaced by its scan twin
# ============================================================================

# Runs after the floorplan and ahead of the power grid, so that the new
# cells join the supply nets with all others. Each flip-flop is rebuilt as
# the scan flip-flop with the same pins plus SCD and SCE. SCE takes scan_en,
# and SCD waits for the chains, which are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable_net
}

set replaced 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]

  if {![dict exists $scan_twin $master_name]} {
    if {[regexp {^sg13g2_(df|dlh|dll)} $master_name]} {
      lappend unscanned "[$inst getName] ($master_name)"
    }
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable_net
  incr replaced
}

puts "Scan flip-flops: $replaced replaced"
if {[llength $unscanned]} {
  utl::error FLW 921 "Sequential cells without a scan twin: [join $unscanned {, }]"
}
