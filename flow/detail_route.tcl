# Detailed routing of the globally routed database, on the guides that it
# holds.
source $::env(FLOW_DIR)/load.tcl
load_design 5_1_grt.odb $::env(SDC_FUNC) 1
set reports $::env(BUILD_DIR)/reports

detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1
write_db $::env(BUILD_DIR)/5_route.odb
