# ============================================================================
# clock_inventory.tcl
# Clock tree cells of both clocks by role
# ============================================================================

# Usage: openroad -exit -no_splash scripts/clock_inventory.tcl
# with INVENTORY_DB naming the database, INVENTORY_WORK the folder for the
# table and its CSV, and INVENTORY_POWER the clock_power.json that
# scripts/idle_power.py wrote for the same database. Its busy and idle
# windows give each role's power, and an empty INVENTORY_POWER leaves power
# out. The database must be routed unless INVENTORY_ROUTED is 0, which
# accepts a clock tree database.

set kit     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set project [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "clock inventory FAIL $text"
  exit 1
}

set database     [setting INVENTORY_DB ""]
set work         [setting INVENTORY_WORK ""]
set power_record [setting INVENTORY_POWER ""]
set routed       [setting INVENTORY_ROUTED 1]

if {![file isfile $database]} {
  fail "no database ([expr {$database eq {} ? {INVENTORY_DB unset} : $database}])"
}
if {$work eq "" || [catch {file mkdir $work}]} {
  fail "no folder for the table ([expr {$work eq {} ? {INVENTORY_WORK unset} : $work}])"
}
if {$power_record ne "" && ![file isfile $power_record]} {
  fail "no power record $power_record (make idle-power writes it)"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram/${macro}_typ_1p20V_25C.lib
}
read_db $database
set block [ord::get_db_block]

foreach port {clk_core hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0} {
    fail "no clock net found at the port $port"
  }
}
if {$routed && [[[$block findBTerm clk_core] getNet] getWire] eq "NULL"} {
  fail "the database is not routed (INVENTORY_ROUTED=0 accepts a clock tree database)"
}

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------

# Each clock is traced from its port through buffers, inverters, clock
# gates entered at their clock pin and the test clock multiplexer, down to
# the register and SRAM clock pins. The multiplexer and everything behind
# it belong to hclk, whose domain it drives in functional mode, so the
# clk_core trace stops at its input and keeps the test clock chain ahead
# of it.
set test_mux [$block findInst u_hclk_mux.u_cell]
if {$test_mux eq "NULL"} {
  fail "no test clock multiplexer u_hclk_mux.u_cell"
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return NULL
}

proc is_buffer {master} {
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

proc is_register_clock {master pin} {
  set library_pin [get_lib_pins -quiet */$master/$pin]
  expr {[llength $library_pin] == 1 && [get_property $library_pin is_register_clock]}
}

# Per clock: the tree cells with their parent cell, the sinks, the dummy
# loads and the antenna diodes
set nets   [dict create]
set cells  [dict create]
set sinks  [dict create clk_core {registers 0 srams 0} hclk {registers 0 srams 0}]
set dummy  [dict create]
set diodes 0
foreach clock {clk_core hclk} {
  set pending [list [list [[$block findBTerm $clock] getNet] port]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parent
    set pending [lrange $pending 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $clock

    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst   [$pin getInst]
      set name   [$inst getName]
      set master [[$inst getMaster] getName]
      set input  [[$pin getMTerm] getName]

      set mux_input  [expr {$inst eq $test_mux && $input in {A0 A1}}]
      set gate_input [expr {[string match sg13g2_*lgcp_* $master] && $input eq "CLK"}]
      if {$mux_input && $clock eq "clk_core"} continue

      if {!$mux_input && !$gate_input && ![is_buffer $master]} {
        if {[is_register_clock $master $input]} {
          set kind [expr {[[$inst getMaster] isBlock] ? "srams" : "registers"}]
          dict set sinks $clock $kind [expr {[dict get $sinks $clock $kind] + 1}]
          continue
        }
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
          incr diodes
          continue
        }
        fail "cannot classify $name ($master), which clock net [$net getName] reaches at $input"
      }

      if {[dict exists $cells $name]} continue
      dict set cells $name [dict create inst $inst clock $clock parent $parent]
      set out [output_net $inst]
      if {$out eq "NULL"} {
        dict set dummy $name 1
      } else {
        lappend pending [list $out $name]
      }
    }
  }
}

# Every net that the flow typed as a clock net must lie on the traced networks
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $nets [$net getName]]} continue
  set driver [$net getFirstOutput]
  fail "clock net [$net getName] (driven by [expr {$driver eq {NULL} ? {no cell} : [[$driver getInst] getName]}]) is not reached from either clock port"
}

# Loads of each cell's output net, and whether a clock gate lies above it
proc output_loads {name} {
  set inst [dict get $::cells $name inst]
  set loads [dict create sinks 0 tree 0]
  set out [output_net $inst]
  if {$out eq "NULL"} {
    return $loads
  }
  foreach pin [$out getITerms] {
    if {[$pin isOutputSignal]} continue
    set load [[$pin getInst] getName]
    if {[dict exists $::cells $load]} {
      dict incr loads tree
    } elseif {[is_register_clock [[[$pin getInst] getMaster] getName] [[$pin getMTerm] getName]]} {
      dict incr loads sinks
    }
  }
  return $loads
}

proc gated {name} {
  set parent [dict get $::cells $name parent]
  while {$parent ne "port"} {
    if {[string match sg13g2_*lgcp_* [[[dict get $::cells $parent inst] getMaster] getName]]} {
      return 1
    }
    set parent [dict get $::cells $parent parent]
  }
  return 0
}

# ----------------------------------------------------------------------------
# Roles
# ----------------------------------------------------------------------------

# Names decide first: the RTL's wrappers, the flow's own steps and the tree
# builder's delay buffers (delaybuf_), which balance the gated subtrees as
# the flow's chains balance the root gate branches. On clk_core every
# buffer above all clock gates is trunk. Below the gates the repeaters of
# repair_clock_nets are named wire or max_length. Of the tree builder's
# other buffers (clkbuf_), one that drives register or SRAM clock pins is
# a cluster buffer, and one that drives only other tree cells stands at a
# branch point of its tree.
set roles [dict create \
  clk_core {trunk "root gate" "root gate driver" "balancing chain" "branch point buffer" repeater
            "cluster buffer" "early-sink buffer" "leaf gate and clone" "test clock chain" other} \
  hclk     {"test clock multiplexer" "hclk tree buffer" "leaf gate and clone" other} \
  dummy    {"dummy load"}]

proc role_of {name} {
  set inst   [dict get $::cells $name inst]
  set master [[$inst getMaster] getName]
  set clock  [dict get $::cells $name clock]

  if {$inst eq $::test_mux} {
    return "test clock multiplexer"
  }
  if {[string match sg13g2_*lgcp_* $master]} {
    if {$clock eq "clk_core" && [string match u_*_gate* $name]} {
      return "root gate"
    }
    return "leaf gate and clone"
  }
  if {$clock eq "hclk"} {
    return "hclk tree buffer"
  }
  foreach {pattern role} {
    test_clock_delay_* "test clock chain"
    root_drive_*       "root gate driver"
    clock_delay_*      "balancing chain"
    clock_early_*      "early-sink buffer"
  } {
    if {[string match $pattern $name]} {
      return $role
    }
  }
  if {![gated $name]} {
    return trunk
  }
  if {[string match delaybuf_* $name]} {
    return "balancing chain"
  }
  if {[string match wire* $name] || [string match max_length* $name]} {
    return repeater
  }
  set loads [output_loads $name]
  if {[dict get $loads sinks] > 0} {
    return "cluster buffer"
  }
  if {[string match clkbuf_* $name] && [dict get $loads tree] > 0} {
    return "branch point buffer"
  }
  return other
}

# Name family, the name without its numbers, for the breakdown by source
proc family {name} {
  if {[regexp {^_[0-9]+__clone_[0-9]+$} $name]} {
    return clone
  }
  if {[regexp {^_[0-9]+_$} $name]} {
    return synthesis
  }
  if {[string match *.u_cell $name]} {
    return wrapper
  }
  if {[regexp {^([A-Za-z_]*[A-Za-z])_?[0-9]} $name -> prefix]} {
    return $prefix
  }
  return $name
}

# ----------------------------------------------------------------------------
# Area and input capacitance
# ----------------------------------------------------------------------------

# Liberty pin capacitance is in pF. Only the inputs on a clock net count,
# which leaves out a clock gate's enable and the multiplexer's select and
# takes in both of the multiplexer's clock inputs.
set drivers 0
foreach name [dict keys $cells] {
  set inst   [dict get $cells $name inst]
  set master [[$inst getMaster] getName]
  set clock  [dict get $cells $name clock]
  set role   [role_of $name]
  if {[dict exists $dummy $name]} {
    set clock "dummy"
    set role  "dummy load"
  } else {
    incr drivers
  }

  set library_cell [get_lib_cells -quiet */$master]
  if {[llength $library_cell] != 1} {
    fail "no Liberty cell $master for $name"
  }
  set area  [get_property $library_cell area]
  set input 0.0
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || ![dict exists $nets [[$pin getNet] getName]]} continue
    set capacitance [get_property [get_lib_pins */$master/[[$pin getMTerm] getName]] capacitance]
    set input [expr {$input + 1000.0 * $capacitance}]
  }
  dict set cells $name role $role
  dict set cells $name table $clock
  dict set cells $name area $area
  dict set cells $name input $input
}

# Cells driving clock nets, counted from the nets themselves
set net_drivers [dict create]
foreach net_name [dict keys $nets] {
  set driver [[$block findNet $net_name] getFirstOutput]
  if {$driver ne "NULL"} {
    dict set net_drivers [[$driver getInst] getName] 1
  }
}
if {[dict size $net_drivers] != $drivers} {
  fail "[dict size $net_drivers] cells drive clock nets, $drivers classified"
}
if {$drivers == 0 || [dict get $sinks clk_core registers] == 0 || [dict get $sinks clk_core srams] == 0} {
  fail "no clock tree found: $drivers cells, [dict get $sinks clk_core registers] registers, [dict get $sinks clk_core srams] SRAMs on clk_core"
}

# ----------------------------------------------------------------------------
# Power by role
# ----------------------------------------------------------------------------

# The timer is set up as scripts/window_power.tcl sets it up for
# scripts/idle_power.py, on the record's parasitics and activity windows.
# Its clock group must come out as the record's, which shows that the
# windows are the same.
set windows {busy idle}
set power   [dict create]
if {$power_record ne ""} {
  package require json
  set file   [open $power_record]
  set record [json::json2dict [read $file]]
  close $file
  if {[file normalize [dict get $record database]] ne [file normalize $database]} {
    fail "$power_record was written for [dict get $record database]"
  }
  foreach window $windows {
    if {![file isfile [dict get $record $window activity]]} {
      fail "no activity file [dict get $record $window activity] of the $window window"
    }
  }

  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc $project/constraints/dormer.sdc
  if {[dict get $record parasitics] ne ""} {
    read_spef [dict get $record parasitics]
  } else {
    source $project/flow/kit_vias.tcl
    extract_parasitics -ext_model_file $kit/IHP_rcx_patterns.rules
  }

  set sta_cells [dict create]
  foreach cell [get_cells *] {
    dict set sta_cells [[sta::sta_to_db_inst $cell] getName] $cell
  }
  set scene [sta::cmd_scene]

  foreach window $windows {
    read_saif -scope dormer [dict get $record $window activity]
    report_power -format json -digits 6 > $work/clock_inventory_$window.json
    set file   [open $work/clock_inventory_$window.json]
    set groups [json::json2dict [read $file]]
    close $file
    set group_mw  [expr {1000.0 * [dict get $groups Clock total]}]
    set record_mw [dict get $record $window clock_mw]
    if {abs($group_mw - $record_mw) > max(0.001, 0.001 * $record_mw)} {
      fail [format "the %s window's clock group reads %.3f mW here against %.3f mW in %s" \
        $window $group_mw $record_mw $power_record]
    }
    dict set power $window group $group_mw

    dict for {name cell} $cells {
      if {![dict exists $sta_cells $name]} {
        fail "$name is missing from the timer's network"
      }
      set total [lindex [sta::instance_power [dict get $sta_cells $name] $scene] 3]
      dict set cells $name $window [expr {1000.0 * $total}]
    }
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc sum {items key} {
  set total 0.0
  foreach item $items {
    set total [expr {$total + [dict get $::cells $item $key]}]
  }
  return $total
}

set columns [expr {[dict size $power] > 0 ? $windows : {}}]
set lines   {}
set csv     [list [join [list clock role cells area_um2 input_ff {*}[lmap window $columns {string cat $window _mw}] masters families] ,]]
set details {}

lappend lines "Clock inventory of $database"
lappend lines [format "Cells %d driving clock nets, typical Liberty, power on %s" $drivers \
  [expr {[dict size $power] > 0 ? "the windows of $power_record" : "no windows (INVENTORY_POWER empty)"}]]
lappend lines ""

set header [format "  %-24s %6s %11s %10s" role cells "area um2" "input fF"]
foreach window $columns {
  append header [format " %9s" "$window mW"]
}
set grand [dict create cells 0 area 0.0]
foreach table {clk_core hclk dummy} {
  set members [dict create]
  dict for {name cell} $cells {
    if {[dict get $cell table] eq $table} {
      dict lappend members [dict get $cell role] $name
    }
  }
  if {$table eq "dummy"} {
    if {[dict size $members] == 0} continue
    lappend lines "Dummy loads of the tree builder, on clock nets but driving none, outside the totals"
  } else {
    lappend lines "$table, [dict get $sinks $table registers] register and [dict get $sinks $table srams] SRAM clock pins"
  }
  lappend lines $header

  set all {}
  foreach role [dict get $roles $table] {
    set items [expr {[dict exists $members $role] ? [dict get $members $role] : {}}]
    if {[llength $items] == 0 && $role eq "other"} continue
    lappend all {*}$items

    set line [format "  %-24s %6d %11.1f %10.1f" $role [llength $items] [sum $items area] [sum $items input]]
    set power_fields {}
    foreach window $columns {
      append line [format " %9.3f" [sum $items $window]]
      lappend power_fields [format %.4f [sum $items $window]]
    }
    lappend lines $line

    set masters [dict create]
    set families [dict create]
    foreach item $items {
      dict incr masters [[[dict get $cells $item inst] getMaster] getName]
      dict incr families [family $item]
    }
    set master_text [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
      string cat $master " x " $count
    }] ", "]
    set family_text [join [lmap {prefix count} [lsort -stride 2 -index 1 -integer -decreasing $families] {
      string cat $prefix " " $count
    }] ", "]
    if {[llength $items] > 0} {
      lappend details [format "  %-8s %-24s %s (names: %s)" $table $role $master_text $family_text]
    }
    lappend csv [join [list $table "\"$role\"" [llength $items] [format %.2f [sum $items area]] \
      [format %.2f [sum $items input]] {*}$power_fields "\"$master_text\"" "\"$family_text\""] ,]
  }

  set line [format "  %-24s %6d %11.1f %10.1f" total [llength $all] [sum $all area] [sum $all input]]
  set power_fields {}
  foreach window $columns {
    append line [format " %9.3f" [sum $all $window]]
    lappend power_fields [format %.4f [sum $all $window]]
  }
  lappend lines $line ""
  lappend csv [join [list $table total [llength $all] [format %.2f [sum $all area]] \
    [format %.2f [sum $all input]] {*}$power_fields "" ""] ,]
  if {$table ne "dummy"} {
    dict incr grand cells [llength $all]
    dict set grand area [expr {[dict get $grand area] + [sum $all area]}]
    foreach window $columns {
      dict set grand $window [expr {([dict exists $grand $window] ? [dict get $grand $window] : 0.0) + [sum $all $window]}]
    }
  }
}

if {[dict get $grand cells] != $drivers} {
  fail "the tables hold [dict get $grand cells] cells, $drivers drive clock nets"
}

lappend lines "Masters by role"
lappend lines {*}$details
lappend lines ""
# The timer's clock group counts the dummy loads too, so the two tables and
# the dummy loads must add up to it
if {[dict size $power] > 0} {
  foreach window $windows {
    set group_mw [dict get $power $window group]
    set dummy_mw [sum [dict keys $dummy] $window]
    set cells_mw [expr {[dict get $grand $window] + $dummy_mw}]
    if {abs($cells_mw - $group_mw) > max(0.002, 0.001 * $group_mw)} {
      fail [format "the %s window's clock group draws %.3f mW, its cells here %.3f mW" $window $group_mw $cells_mw]
    }
    lappend lines [format "Clock group, %s window: %.3f mW, of which %.3f mW in both tables and %.3f mW in dummy loads" \
      $window $group_mw [dict get $grand $window] $dummy_mw]
  }
  lappend lines ""
}
if {$diodes > 0} {
  lappend lines "Antenna diodes on clock nets, not counted: $diodes"
  lappend lines ""
}

set summary [format "clock inventory pass %d cells driving clock nets, %.0f um2" $drivers [dict get $grand area]]
if {[dict size $power] > 0} {
  append summary [format ", clock group busy %.3f mW, idle %.3f mW" [dict get $power busy group] [dict get $power idle group]]
}
lappend lines $summary

set file [open $work/clock_inventory.txt w]
puts $file [join $lines \n]
close $file
set file [open $work/clock_inventory.csv w]
puts $file [join $csv \n]
close $file

puts [join $lines \n]
puts "table in $work/clock_inventory.txt and $work/clock_inventory.csv"
