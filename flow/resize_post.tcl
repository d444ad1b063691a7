# ============================================================================
# resize_post.tcl
# Clock nets returned after placement's repair
# ============================================================================

source [file join [file dirname [info script]] clock_nets.tcl]
clock_nets_dont_touch 0
