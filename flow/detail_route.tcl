# Decap and filler cells, then detailed routing of the globally routed
# database on the guides that it holds. The fill follows the threshold
# flavour of its neighbours, so each flavour's fillers and decaps are listed.
source $::env(FLOW_DIR)/load.tcl
load_design 5_1_grt.odb $::env(SDC_FUNC) 1
set reports $::env(BUILD_DIR)/reports

set fill_cells {}
foreach flavor {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# the routing layers are those that load_design sets (M2 to MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(BUILD_DIR)/5_route.odb
