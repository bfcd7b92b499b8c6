# The routed database after its ECO (5_3_eco.odb, flow/eco.tcl) as final:
# database, DEF and netlist are written before
# extraction, which drops the router's patches; then the block's own
# extraction (the kit's rules), the timing on it at both corners, the
# abstract LEF and the pictures.
source $::env(FLOW_DIR)/load.tcl
load_design 5_3_eco.odb $::env(SDC_FUNC) 1
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]
global_connect
check_placement -verbose

# a net that bears the name of an instance (the spare groups' tie nets)
# can't be declared beside it in Verilog, so it takes a suffix
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "final: renamed $renamed nets that shared an instance's name"

# a net that bears a port's name without holding that port (a chain tail's
# net keeps the name of the scan_out bit that it was cut from) would be
# read as that port bit in Verilog, so it takes the suffix as well
set renamed 0
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "final: renamed $renamed nets that bore the name of a port they do not hold"
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(BUILD_DIR)/6_final.v

extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef
# timing reads the extraction back, once for each corner: read once, it
# left the fast corner's hold a few ps off sign-off's
foreach corner $::corners {
  read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
}
retime_ports [list read_spef_corners $::env(BUILD_DIR)/6_final.spef]

report_worst_slack -max -digits 1 > $reports/6_final.rpt
report_worst_slack -min -digits 1 >> $reports/6_final.rpt
report_tns -digits 1 >> $reports/6_final.rpt
report_clock_skew -digits 1 >> $reports/6_final.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $reports/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt

# every layer that the block routes on is blocked whole over it
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/6_final.lef

set hide_grid {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -resolution 0.1 {*}$hide_grid $::env(BUILD_DIR)/6_final.png
