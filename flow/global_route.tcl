# Global route, its congestion report and a timing look on the routed
# estimate, and repair on that estimate. The
# engine routes signals on M2 to M6 and the top on M2 to M7; M8 and M9 carry
# only the top's power mesh. Clock nets stay on M4 and above.
source $::env(FLOW_DIR)/load.tcl
load_design 4_cts.odb $::env(SDC_FUNC) 1
free_scan_controls
set reports $::env(BUILD_DIR)/reports

# With CLOCK_NDR = 0 the clock nets lose their non-default rules (the
# trunk's double spacing, the tree's roots) before global routing: with
# them, the incremental route under setup repair underflowed an edge's
# usage and stopped the top (GRT-0228, W2 in runs/signoff_all.rst), the
# counterpart of the GRT-0183 that the same rules cause on a clock net.
# With CLOCK_NDR = trunk only the top's trunk keeps its rule.
if {[info exists ::env(CLOCK_NDR)] && $::env(CLOCK_NDR) in {0 trunk}} {
  set cleared 0
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    if {$::env(CLOCK_NDR) eq "trunk" && [$rule getName] eq "top_trunk_ndr"} {
      incr kept
      continue
    }
    $net setNonDefaultRule NULL
    incr cleared
  }
  puts "global route: non-default rules taken off $cleared nets, kept on $kept"
}

set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
retime_ports {estimate_parasitics -global_routing}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair on the routed estimate, then the changed nets routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
retime_ports {estimate_parasitics -global_routing}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(BUILD_DIR)/5_1_grt.odb
source $::env(FLOW_DIR)/hold_buffers.tcl
source $::env(FLOW_DIR)/clock_report.tcl
hold_buffer_report "after global route"
clock_report $reports/5_1_grt_clock.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $reports/5_1_grt_hold.rpt
