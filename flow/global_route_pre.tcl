# ============================================================================
# global_route_pre.tcl
# Layer capacity for global routing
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
