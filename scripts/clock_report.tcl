# ============================================================================
# clock_report.tcl
# clk_core insertion delay and skew at one corner
# ============================================================================

# Usage: openroad -exit -no_splash scripts/clock_report.tcl
# with CLOCK_DB naming the routed database, CLOCK_CORNER slow, typical or
# fast, and CLOCK_MODE func (the default), scan_shift or scan_capture.
# In func mode the limits are judged on the clk_core clock-tree-path arcs of
# the hand-off timing model in the folder CLOCK_MODELS, and the sink
# arrivals found here must agree with those arcs within CLOCK_TOLERANCE ns.
# A scan mode judges the clk_core spread, hclk registers included, against
# the same skew limit.
# The database is extracted into CLOCK_WORK, unless CLOCK_SPEF names
# parasitics to read. CLOCK_INSERTION_MAX and CLOCK_SKEW_MAX override the
# limits in ns.
#
# Each corner and mode needs a session of its own, because with several
# corners loaded the clock latencies of the corners mix.

set kit     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set project [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner        [setting CLOCK_CORNER unset]
set mode          [setting CLOCK_MODE func]
set insertion_max [setting CLOCK_INSERTION_MAX 3.0]
set skew_max      [setting CLOCK_SKEW_MAX 0.6]
set tolerance     [setting CLOCK_TOLERANCE 0.005]
set label         "clock $corner $mode"

proc fail {text} {
  puts "$::label FAIL $text"
  exit 1
}

set database [setting CLOCK_DB ""]
if {![file isfile $database]} {
  fail "no database ([expr {$database eq {} ? {CLOCK_DB unset} : $database}])"
}
if {$corner ni {slow typical fast}} {
  fail "unknown corner"
}
if {$mode ni {func scan_shift scan_capture}} {
  fail "unknown mode"
}

# ----------------------------------------------------------------------------
# Hand-off model arcs
# ----------------------------------------------------------------------------

# write_timing_model gives the clk_core pin a min_clock_tree_path and a
# max_clock_tree_path arc, each the earliest or latest clk_core arrival over
# every register and SRAM clock pin, for the rising and the falling edge.
# The SoC times the block with these arcs, so the limits are judged on them.
if {$mode eq "func"} {
  set models [setting CLOCK_MODELS ""]
  set model  $models/dormer_$corner.lib
  if {$models eq "" || ![file isfile $model] || [catch {open $model} file]} {
    fail "no hand-off timing model ([expr {$models eq {} ? {CLOCK_MODELS unset} : $model}])"
  }
  set text [read $file]
  close $file

  set start [string first "pin(\"clk_core\")" $text]
  if {$start < 0} {
    fail "$model has no clk_core pin"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set pin_group [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]

  set arcs [dict create]
  foreach group [lrange [split [regsub -all {timing\(\)} $pin_group "\x01"] "\x01"] 1 end] {
    if {![regexp {timing_type\s*:\s*(\w+)\s*;} $group -> type]} {
      fail "$model: clk_core timing group without a timing_type"
    }
    if {$type ni {min_clock_tree_path max_clock_tree_path}} continue
    if {[dict exists $arcs $type]} {
      fail "$model: clk_core has more than one $type arc"
    }
    foreach edge {rise fall} {
      set pattern [format {cell_%s\(scalar\)\s*\{\s*values\("([^"]*)"\)} $edge]
      if {![regexp $pattern $group -> value] || ![string is double -strict $value]} {
        fail "$model: $type of clk_core has no scalar cell_$edge"
      }
      dict set arcs $type $edge $value
    }
  }
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![dict exists $arcs $type]} {
      fail "$model: clk_core has no $type arc"
    }
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set cell_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $kit/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram/${macro}_$sram_corner.lib
}
read_db $database

# The hand-off models are made without any driving cell, because the SoC
# times its own drivers. The clock ports' driver of the constraints is left
# out here too, since at the slow corner it adds about 0.05 ns to every sink.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {
  set ports [lmap port [lindex $args end] {
    expr {[get_name $port] in {clk_core hclk} ? [continue] : $port}
  }]
  if {[llength $ports] > 0} {
    constraints_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $project/constraints/dormer.sdc

rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# extract_parasitics fills the database and not the timer, which then times
# the tree with pin loads only, which is mainly why R20's report read 17 to
# 20% low. The extraction is therefore written out and read back. The
# capacitance of the slow and fast corners is scaled by 1.12 and 0.88, as
# for the hand-off parasitics.
set clock_net [[ord::get_db_block] findNet clk_core]
set spef      [setting CLOCK_SPEF ""]
if {$spef ne ""} {
  if {![file isfile $spef]} {
    fail "no parasitics file $spef"
  }
  set parasitics "read from $spef"
} elseif {$clock_net eq "NULL" || [$clock_net getWire] eq "NULL"} {
  fail "cannot be computed: the database is not routed"
} else {
  set work [setting CLOCK_WORK ""]
  if {$work eq "" || [catch {file mkdir $work}]} {
    fail "no folder for the extracted parasitics ([expr {$work eq {} ? {CLOCK_WORK unset} : $work}])"
  }
  set capacitance_scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
  source $project/flow/kit_vias.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
  set spef $work/dormer_clock_$corner.spef
  write_spef $spef
  set parasitics "extracted with the platform's rules, capacitance times $capacitance_scale, into $spef"
}
read_spef $spef

# write_timing_model sets the derates aside while it forms the arcs, so the
# figures here are also taken without them
unset_timing_derate

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every register clock pin and SRAM clock pin that clk_core reaches in the
# mode. The root clock gates are the wrappers u_*_gate of the RTL.
set root_gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *_gate*]
if {[llength $root_gates] == 0} {
  fail "cannot be computed: no root clock gate found"
}
set fall_edge [sta::time_sta_ui [[sta::find_clock clk_core] time fall]]

set sinks       {}
set macro_sinks {}
foreach pin [all_registers -clock_pins] {
  if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  set late       [get_property $pin arrival_max_rise]
  set early      [get_property $pin arrival_min_rise]
  set late_fall  [expr {[get_property $pin arrival_max_fall] - $fall_edge}]
  set early_fall [expr {[get_property $pin arrival_min_fall] - $fall_edge}]

  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    fail "cannot be computed: no clock path to [get_full_name $pin]"
  }
  set branch "ungated"
  foreach step [$path pins] {
    set cell [get_cells -of_objects $step]
    if {$cell ne "" && [lsearch -exact $root_gates $cell] >= 0} {
      set branch [regsub {\.u_cell$} [get_full_name $cell] ""]
    }
  }

  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend macro_sinks $late
  }
  lappend sinks [list [get_full_name $pin] $late $early $late_fall $early_fall $branch]
}

if {[llength $sinks] == 0 || [llength $macro_sinks] == 0} {
  fail "cannot be computed: [llength $sinks] sinks, [llength $macro_sinks] SRAM clock pins"
}

proc extreme {function column} {
  tcl::mathfunc::$function {*}[lmap sink $::sinks {lindex $sink $column}]
}
dict set own max_clock_tree_path rise [extreme max 1]
dict set own min_clock_tree_path rise [extreme min 2]
dict set own max_clock_tree_path fall [extreme max 3]
dict set own min_clock_tree_path fall [extreme min 4]

set sinks     [lsort -real -index 1 $sinks]
set insertion [dict get $own max_clock_tree_path rise]
set shortest  [dict get $own min_clock_tree_path rise]
set skew      [expr {$insertion - $shortest}]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

puts "database    $database"
puts "corner      $corner ($cell_corner), $mode mode, no derate, no clock port driver"
puts "parasitics  $parasitics"
puts "sinks       [llength $sinks], of them [llength $macro_sinks] SRAM clock pins"
puts [format "insertion   %.3f ns max, %.3f ns min, rising edge" $insertion $shortest]
puts [format "skew        %.3f ns" $skew]
puts [format "SRAM clocks %.3f to %.3f ns" [tcl::mathfunc::min {*}$macro_sinks] [tcl::mathfunc::max {*}$macro_sinks]]

puts ""
puts "Branches"
set branches [dict create]
foreach sink $sinks {
  lassign $sink name latency early late_fall early_fall branch
  if {![dict exists $branches $branch]} {
    dict set branches $branch [list 0 $latency $latency]
  }
  lassign [dict get $branches $branch] count low high
  dict set branches $branch [list [incr count] [expr {min($low, $latency)}] [expr {max($high, $latency)}]]
}
puts [format "  %-22s %6s %9s %9s" branch sinks min max]
foreach branch [lsort [dict keys $branches]] {
  lassign [dict get $branches $branch] count low high
  puts [format "  %-22s %6d %9.3f %9.3f" $branch $count $low $high]
}

puts ""
puts "Latest sinks"
foreach sink [lreverse [lrange $sinks end-4 end]] {
  lassign $sink name latency
  puts [format "  %7.3f ns  %-22s %s" $latency [lindex $sink end] $name]
}
puts "Earliest sinks"
foreach sink [lrange $sinks 0 4] {
  lassign $sink name latency
  puts [format "  %7.3f ns  %-22s %s" $latency [lindex $sink end] $name]
}
puts ""

# ----------------------------------------------------------------------------
# Scan modes
# ----------------------------------------------------------------------------

# In shift and capture the hclk registers join clk_core behind the test
# clock multiplexer. Release 1.1 recorded their spread without a limit and
# read 0.648 ns in revision B (R25), so release 1.2 holds it to the skew
# limit as well.
if {$mode ne "func"} {
  set figure [format "spread %.3f ns (limit %.1f) over %d sinks, latest %.3f ns, earliest %.3f ns" \
    $skew $skew_max [llength $sinks] $insertion $shortest]
  if {$skew > $skew_max} {
    fail $figure
  }
  puts "$label pass $figure"
  exit 0
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "Model arcs and sink arrivals, ns (tolerance $tolerance)"
puts [format "  %-20s %-5s %9s %9s %9s" arc edge model sinks difference]
set disagreements {}
foreach type {max_clock_tree_path min_clock_tree_path} {
  foreach edge {rise fall} {
    set arc        [dict get $arcs $type $edge]
    set arrival    [dict get $own $type $edge]
    set difference [expr {$arrival - $arc}]
    puts [format "  %-20s %-5s %9.4f %9.4f %+9.4f" $type $edge $arc $arrival $difference]
    if {abs($difference) > $tolerance} {
      lappend disagreements [format "%s %s %+.4f ns" $type $edge $difference]
    }
  }
}
puts ""

set model_insertion [expr {max([dict get $arcs max_clock_tree_path rise], [dict get $arcs max_clock_tree_path fall])}]
set model_skew      [expr {max([dict get $arcs max_clock_tree_path rise] - [dict get $arcs min_clock_tree_path rise],
                               [dict get $arcs max_clock_tree_path fall] - [dict get $arcs min_clock_tree_path fall])}]
set figure [format "model insertion %.3f ns (limit %s), skew %.3f ns (limit %s)" \
  $model_insertion $insertion_max $model_skew $skew_max]

set failures {}
if {$model_insertion > $insertion_max || $model_skew > $skew_max} {
  lappend failures "limit missed"
}
if {[llength $disagreements] > 0} {
  lappend failures "sink arrivals disagree with $model: [join $disagreements {, }]"
}
if {[llength $failures] > 0} {
  fail "$figure, [join $failures {, }]"
}
puts "$label pass $figure, sinks within $tolerance ns of the arcs"
