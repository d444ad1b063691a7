# ============================================================================
# handoff_views.tcl
# One hand-off view of the final database
# ============================================================================

# VIEW is lef, netlist, spef, sdc or liberty, CORNER or MODE selects the
# corner or the mode, and the view is written into the folder HANDOFF.

set kit     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set view    $::env(VIEW)
set stem    $::env(HANDOFF)/$::env(DESIGN)
set started [clock seconds]

if {$view ni {lef netlist spef sdc liberty}} {
  error "handoff_views: unknown view $view"
}

set cell_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}
set macros       {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# Liberty of one corner, into the scene of that name when several are read
proc read_corner_libraries {corner {scene ""}} {
  global kit sram cell_corners sram_corners macros
  set scene_option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  read_liberty {*}$scene_option $kit/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach macro $macros {
    read_liberty {*}$scene_option $sram/${macro}_[dict get $sram_corners $corner].lib
  }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole outline, its
# pins included. The SoC routes only TopMetal2 over the block, and an
# abstract without wiring shapes is the same for both revisions.
if {$view eq "lef"} {
  read_db $::env(HANDOFF_DB)
  write_abstract_lef -bloat_occupied_layers $stem.lef
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Fill and decap cells have no function and no Liberty timing, so they are
# left out. The kit needs no tap cells.
if {$view eq "netlist"} {
  read_db $::env(HANDOFF_DB)

  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }

  set removed 0
  set kept    0
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] in $physical} {
      incr removed
    } else {
      incr kept
    }
  }
  puts "netlist: $kept instances, $removed physical-only instances of [join $physical {, }] left out"

  write_verilog -remove_cells $physical $stem.v
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one nominal rule set. The slow corner's capacitance is raised
# by 12% and the fast corner's lowered by 12%, the spread between the RC
# corners that sign-off times, and resistance is left nominal.
if {$view eq "spef"} {
  set corner $::env(CORNER)
  read_db $::env(HANDOFF_DB)
  source [file join [file dirname [info script]] kit_vias.tcl]

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules

  set capacitance_scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
  adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale

  write_spef $stem\_$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port delays refer to the register nearest the mean clock arrival,
# which is chosen with all three corners and their parasitics loaded, so
# that one file serves every corner. The written file names that register's
# clock pin and no longer needs the sign-off command's procedures.
if {$view eq "sdc"} {
  set mode $::env(MODE)

  define_corners slow typical fast
  foreach corner {slow typical fast} {
    read_corner_libraries $corner $corner
  }
  read_db $::env(HANDOFF_DB)
  foreach corner {slow typical fast} {
    read_spef -corner $corner $stem\_$corner.spef
  }

  set project [file dirname [file dirname [file normalize [info script]]]]
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $project/constraints/dormer.sdc

  write_sdc -no_timestamp -digits 4 $stem\_$mode.sdc
}

# ----------------------------------------------------------------------------
# Liberty model
# ----------------------------------------------------------------------------

# One corner only is loaded, because with several corners the model of
# every corner takes the slow corner's clock-to-output delay.
if {$view eq "liberty"} {
  set corner $::env(CORNER)

  read_corner_libraries $corner
  read_db $::env(HANDOFF_DB)
  read_spef $stem\_$corner.spef

  # The model is made from the functional constraints without any driving
  # cell, because the SoC times its own drivers. write_timing_model counts
  # a port's driver into every arc that refers to the port, in R14 at the slow
  # corner 0.13 ns on each clk_core arc and up to 0.29 ns on the setup and
  # hold of an input.
  set file [open $stem\_func.sdc]
  set constraints [split [string trimright [read $file]] \n]
  close $file
  set drivers       [lsearch -all -regexp $constraints {^set_driving_cell }]
  set clock_drivers [lsearch -all -regexp $constraints {^set_driving_cell .*\[get_ports \{(clk_core|hclk)\}\]$}]
  if {[llength $clock_drivers] != 2 || [llength $drivers] != [llength [all_inputs]]} {
    error "handoff_views: expected a driving cell on each of the [llength [all_inputs]] inputs in $stem\_func.sdc, found [llength $drivers]"
  }
  set kept [lsearch -all -inline -not -regexp $constraints {^set_driving_cell }]
  set model_constraints $::env(HANDOFF)/logs/[file tail $stem]_$corner\_model.sdc
  set file [open $model_constraints w]
  puts $file [join $kept \n]
  close $file
  read_sdc $model_constraints

  write_timing_model -library_name $::env(DESIGN)_$corner $stem\_$corner.lib
}

puts [format "handoff view %s finished in %d s" $view [expr {[clock seconds] - $started}]]
