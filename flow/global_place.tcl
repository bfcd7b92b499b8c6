source $::env(FLOW_DIR)/load.tcl
load_design 2_floorplan.odb $::env(SDC_FUNC)
free_scan_controls

# the router's reserve, which the placer reads for congestion
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25

global_placement {*}$::env(PLACE_ARGS) -density $::env(PLACE_DENSITY)

# buffers from the timing-driven passes join the supply nets
global_connect

foreach hook [split $::env(POST_GLOBAL_PLACE_HOOKS)] {
  source $hook
}

write_db $::env(BUILD_DIR)/3_1_global_place.odb
