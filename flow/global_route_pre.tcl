# ============================================================================
# global_route_pre.tcl
# Layer capacity and held nets for global routing
# ============================================================================

# Reserving more of Metal2 and Metal3 for pin access shortens detailed
# routing. The placer saw only the flat adjustment of the floorplan, so
# that it does not inflate the cells for these figures.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Buffers added since the grid was built join the supply nets
global_connect

# The SRAM pin diodes leave their nets while the repairs run, and join them
# again once the repairs are done (flow/macro_diodes.tcl)
source [file join [file dirname [info script]] macro_diodes.tcl]
detach_macro_diodes

# The stage's repairs and the area recovery leave the clock nets alone. The
# recovery at the end of the stage takes the mark off again.
source [file join [file dirname [info script]] clock_nets.tcl]
clock_nets_dont_touch 1

# The stage reads the constraints that the clock tree stage wrote, and those
# lack the Tcl setting that turns on the crossing registers' clear-to-output
# arcs (constraints, crossing reset assertion). The stage's setup repair and
# the area recovery must see those paths, so the setting is made again.
set ::sta_preset_clear_arcs_enabled 1
