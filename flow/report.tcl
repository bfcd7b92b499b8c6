source $::env(FLOW_DIR)/load.tcl
load_design 3_place.odb $::env(SDC_FUNC)
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/reports

# timing at the slow corner with the functional constraints
report_worst_slack -max -digits 1 > $reports/3_place.rpt
report_tns -digits 1 >> $reports/3_place.rpt
report_worst_slack -min -digits 1 >> $reports/3_place.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
check_setup -verbose > $reports/3_place_check_setup.rpt

# area, utilization and threshold mix
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts [dict create cells 0 cell_area 0.0 macro_area 0.0 L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    continue
  }
  dict incr counts cells
  dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
}
set handle [open $reports/3_place.rpt a]
puts $handle "core area [format %.1f $core_area] um2"
puts $handle "cells [dict get $counts cells], cell area [format %.1f [dict get $counts cell_area]] um2, macro area [format %.1f [dict get $counts macro_area]] um2"
puts $handle "utilization [format %.1f [expr {100.0 * ([dict get $counts cell_area] + [dict get $counts macro_area]) / $core_area}]] %"
foreach flavor {L SL R} {
  puts $handle "cells of flavor $flavor: [dict get $counts $flavor] ([format %.1f [expr {100.0 * [dict get $counts $flavor] / [dict get $counts cells]}]] %)"
}
close $handle

# congestion from a global route that is not kept
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt -verbose

# pictures at 0.1 um a pixel, fine enough to draw every cell: placement
# without the grid, and the routing congestion map
set resolution 0.1
set hide_grid {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -resolution $resolution {*}$hide_grid $::env(BUILD_DIR)/3_place.png
save_image -resolution $resolution {*}$hide_grid -display_option {{Heat Maps/Routing Congestion} true} $::env(BUILD_DIR)/3_place_congestion.png
