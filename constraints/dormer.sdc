# ============================================================================
# dormer.sdc
# Timing constraints of every mode
# ============================================================================

# The sign-off tool names the mode. The flow runs without one and leaves
# test_mode and scan_en free, so that placement and repair also see the
# shift paths and fix their hold.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func scan_shift scan_capture}} {
  error "dormer.sdc: unknown mode $mode"
}

# Every query must match, so that a renamed port stops the run
proc ports_named {patterns {direction ""}} {
  if {$direction eq ""} {
    set found [get_ports $patterns]
  } else {
    set found [get_ports -filter "direction == $direction" $patterns]
  }
  if {[llength $found] == 0} {
    error "dormer.sdc: no $direction port matches $patterns"
  }
  return $found
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set grad_inputs     [ports_named s_axis_grad_* input]
set grad_outputs    [ports_named s_axis_grad_* output]
set label_inputs    [ports_named m_axis_label_* input]
set label_outputs   [ports_named m_axis_label_* output]
set ahb_inputs      [ports_named s_ahb_* input]
set ahb_outputs     [ports_named s_ahb_* output]
set irq_output      [ports_named irq]
set hreset_input    [ports_named hresetn]
set core_reset      [ports_named core_rst_n]
set scan_inputs     [ports_named scan_in*]
set scan_outputs    [ports_named scan_out*]
set scan_enable     [ports_named scan_en]
set test_mode_input [ports_named test_mode]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode in {flow func}} {
  create_clock -name clk_core -period 8.333 [ports_named clk_core]
  create_clock -name hclk     -period 10.0  [ports_named hclk]
  set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
  set_clock_uncertainty -hold  0.05 [get_clocks clk_core]
  set_clock_uncertainty -setup 0.30 [get_clocks hclk]
  set_clock_uncertainty -hold  0.05 [get_clocks hclk]
} else {
  # Shift and capture run at the tester's 50 MHz, and the test clock mux
  # puts the hclk domain on clk_core, so one clock reaches every register
  create_clock -name clk_core -period 20.0 [ports_named clk_core]
  set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
  set_clock_uncertainty -hold  0.05 [get_clocks clk_core]
}

set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  # Functional mode, scan logic idle
  set_case_analysis 0 $test_mode_input
  set_case_analysis 0 $scan_enable
}

if {$mode eq "scan_shift"} {
  # Shift with every clock gate open and every reset held inactive by the tester
  set_case_analysis 1 $test_mode_input
  set_case_analysis 1 $scan_enable
  set_case_analysis 1 $core_reset
  set_case_analysis 1 $hreset_input
}

if {$mode eq "scan_capture"} {
  # Capture with both domains on clk_core, so crossings are timed as synchronous
  set_case_analysis 1 $test_mode_input
  set_case_analysis 0 $scan_enable
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

# Loads in pF, the unit of the kit's Liberty
set_load 0.010 $grad_outputs
set_load 0.020 $label_outputs
set_load 0.020 $ahb_outputs
set_load 0.020 $irq_output
set_load 0.010 $scan_outputs

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [ports_named {clk_core hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $grad_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $label_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $ahb_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $hreset_input
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $core_reset
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $scan_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $scan_enable
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $test_mode_input

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Gradient and label streams on clk_core
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]

set_input_delay  {*}$core_reference -max 3.3 $grad_inputs
set_input_delay  {*}$core_reference -min 0.0 $grad_inputs
set_output_delay {*}$core_reference -max 3.3 $grad_outputs
set_output_delay {*}$core_reference -min 0.0 $grad_outputs

set_input_delay  {*}$core_reference -max 4.2 $label_inputs
set_input_delay  {*}$core_reference -min 0.0 $label_inputs
set_output_delay {*}$core_reference -max 4.2 $label_outputs
set_output_delay {*}$core_reference -min 0.0 $label_outputs

# ----------------------------------------------------------------------------
# AHB-Lite, interrupt and hresetn on hclk
# ----------------------------------------------------------------------------

# In scan modes the hclk domain runs on clk_core through the test clock mux
if {$mode in {flow func}} {
  set bus_reference [at_mean_arrival hclk]
} else {
  set bus_reference $core_reference
}

set_input_delay  {*}$bus_reference -max 4.5 $ahb_inputs
set_input_delay  {*}$bus_reference -min 0.0 $ahb_inputs
set_output_delay {*}$bus_reference -max 4.5 $ahb_outputs
set_output_delay {*}$bus_reference -min 0.0 $ahb_outputs
set_output_delay {*}$bus_reference -max 4.5 $irq_output
set_output_delay {*}$bus_reference -min 0.0 $irq_output

# In scan modes the bus ports count from clk_core's reference. The flow's
# mode adds those budgets for hold, so that its hold repair also covers the
# bus outputs of shift and capture, which R17 missed by 6 ps at the fast
# corner at s_ahb_hrdata.
if {$mode eq "flow"} {
  set_input_delay  {*}$core_reference -min 0.0 -add_delay $ahb_inputs
  set_output_delay {*}$core_reference -min 0.0 -add_delay $ahb_outputs
  set_output_delay {*}$core_reference -min 0.0 -add_delay $irq_output
}

if {$mode in {flow func}} {
  set_input_delay {*}$bus_reference -max 4.5 $hreset_input
  set_input_delay {*}$bus_reference -min 0.0 $hreset_input
}

# ----------------------------------------------------------------------------
# Scan ports on clk_core
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_reference -max 5.0 $scan_inputs
set_input_delay  {*}$core_reference -min 0.0 $scan_inputs
set_output_delay {*}$core_reference -max 5.0 $scan_outputs
set_output_delay {*}$core_reference -min 0.0 $scan_outputs

# scan_en and test_mode are static within a shift or a capture and held by
# case analysis at sign-off. The flow leaves them free, bounds them by the
# tester's cycle further below, and does not time their hold.
if {$mode eq "flow"} {
  set_input_delay {*}$core_reference -max 0.0 [concat $scan_enable $test_mode_input]
  set_input_delay {*}$core_reference -min 0.0 [concat $scan_enable $test_mode_input]
  set_false_path -hold -from [concat $scan_enable $test_mode_input]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# core_rst_n is asynchronous and goes through its reset synchronizer, or
# straight to the registers in test mode. Its delay is bounded and its hold
# is not timed, because no clock launches it.
if {$mode ne "scan_shift"} {
  set_max_delay 8.0 -ignore_clock_latency -from $core_reset
  set_false_path -hold -from $core_reset
}

# In scan capture the tester changes hresetn, as it changes core_rst_n, only
# while clk_core is stopped, and the reset bypass takes it straight to the
# registers. Both resets are then asynchronous to the capture clock, so
# hresetn is bounded like core_rst_n and its removal is not timed.
if {$mode eq "scan_capture"} {
  set_max_delay 8.0 -ignore_clock_latency -from $hreset_input
  set_false_path -hold -from $hreset_input
}

# ----------------------------------------------------------------------------
# Crossings between clk_core and hclk
# ----------------------------------------------------------------------------

# The two clocks are asynchronous. Every crossing is a synchronizer or a
# handshake whose data is held until the other side has taken it, so the
# data path is bounded to less than one receiving cycle and its hold is
# not timed.
if {$mode in {flow func}} {
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
}

# With test_mode free, the flow also sees paths that only test mode has:
# hresetn through the test-mode reset bypass into every register, and
# scan_en and test_mode into every register and clock gate, which the
# functional clock period would time. In test mode the tester holds hresetn
# and switches scan_en within a 20 ns cycle, so the flow bounds these paths
# by the tester's cycle. R16's routed repair otherwise saw scan_en reach the
# leaf gates' test enables 2.4 ns late against clk_core's period. The
# core-side crossing reset synchronizer keeps the functional bound, since
# hresetn asserts it in functional mode too.
if {$mode eq "flow"} {
  set bypass_registers {}
  foreach register [all_registers] {
    if {![string match "u_core_crossing_reset.*" [get_full_name $register]]} {
      lappend bypass_registers $register
    }
  }
  set_max_delay 16.0 -ignore_clock_latency -from $hreset_input -to $bypass_registers
  set_max_delay 16.0 -ignore_clock_latency -from [concat $scan_enable $test_mode_input]
}

# With test_mode free, the hclk registers also take clk_core through the test
# clock mux, so the flow timed the bus inputs, which count from hclk, into
# them under the 8 ns crossing bound. No mode has that path: in func the
# registers take hclk, and in the scan modes the tester drives the bus within
# its 20 ns cycle from clk_core's reference. The flow therefore bounds it by
# the tester's cycle. In R28 it held the routed loop at -0.174 ns while
# sign-off's modes met. The scan inputs, which count from clk_core, reach
# the hclk registers at the start of a chain the other way round, under the
# same crossing bound, which only the flow's mode has: in R36 revision B's
# routed loop stopped at -0.729 ns on scan_in[7] into
# u_cdc_status.destination_data[20], while in the scan modes that register
# takes clk_core within the tester's cycle.
if {$mode eq "flow"} {
  set_max_delay 16.0 -ignore_clock_latency -from $ahb_inputs -to [get_clocks clk_core]
  set_max_delay 16.0 -ignore_clock_latency -from $scan_inputs -to [get_clocks hclk]
}

# ----------------------------------------------------------------------------
# Crossing reset assertion
# ----------------------------------------------------------------------------

# Each crossing half enters reset at an edge of its own clock, and its clear
# reaches the read data, the bus responses, the interrupt and the core's copy
# of CONTROL through the clear-to-output arcs of the crossing registers.
# Static timing leaves those arcs out, so in R40 no repair saw revision B's
# path from u_hclk_crossing_reset to s_ahb_hrdata, which missed by 0.619 ns.
# The flow turns the arcs on for the registers that the two crossing reset
# synchronizers clear and keeps them off elsewhere, where resets assert
# asynchronously. Only test mode's reset bypass takes the reset ports to
# these clear pins, and no mode times clear-to-output arcs from there.
# The floorplan stage reads these constraints before the scan replacement
# makes new register instances, which would drop the pin exceptions, so the
# arcs are timed from the clock tree stage on.
if {$mode eq "flow" && $built} {
  set crossing_clears  {}
  set crossing_outputs {}
  set other_registers  {}
  foreach register [all_registers -edge_triggered] {
    set clear  {}
    set output {}
    foreach pin [get_pins -of_objects $register] {
      switch [get_property $pin lib_pin_name] {
        RESET_B { set clear  $pin }
        Q       { set output $pin }
      }
    }
    if {$clear eq ""} continue
    if {[regexp {^u_cdc_(config|status|events)\.} [get_full_name $register]]} {
      lappend crossing_clears  $clear
      lappend crossing_outputs $output
    } else {
      lappend other_registers $register
    }
  }
  if {[llength $crossing_clears] == 0} {
    error "dormer.sdc: no crossing register with a clear pin"
  }

  set ::sta_preset_clear_arcs_enabled 1
  set_disable_timing -from RESET_B -to Q $other_registers
  set_false_path -from [concat $core_reset $hreset_input] -through $crossing_clears -through $crossing_outputs
  set_false_path -from [get_clocks clk_core] -through [get_pins u_hclk_crossing_reset.second_stage*/Q] \
      -through $crossing_clears -through $crossing_outputs
}
