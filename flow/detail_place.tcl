source $::env(FLOW_DIR)/load.tcl
load_design 3_1_global_place.odb $::env(SDC_FUNC)
free_scan_controls
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design

# setup repair with ideal clocks; the tree and its repair come later
repair_timing -setup

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(BUILD_DIR)/3_place.odb
