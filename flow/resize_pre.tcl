# ============================================================================
# resize_pre.tcl
# Clock nets held out of placement's repair
# ============================================================================

source [file join [file dirname [info script]] clock_nets.tcl]
clock_nets_dont_touch 1
source [file join [file dirname [info script]] data_slew.tcl]
