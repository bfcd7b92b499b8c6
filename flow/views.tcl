# A timing view of the finished block at the one corner that CORNERS names,
# in a session of its own, since with several corners loaded every view gets
# the slow corner's clock to output. It is written from the functional
# constraints without the port drivers, because write_timing_model would add
# a clock port's driving cell to every arc.
source $::env(FLOW_DIR)/load.tcl
set handle [open $::env(SDC_FUNC)]
set constraints [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set view_sdc $::env(BUILD_DIR)/6_view_$::env(CORNERS).sdc
set handle [open $view_sdc w]
puts $handle $constraints
close $handle

load_design 6_final.odb $view_sdc 1
read_spef $::env(BUILD_DIR)/6_final.spef
retime_ports [list read_spef $::env(BUILD_DIR)/6_final.spef]
write_timing_model -library_name $::env(DESIGN)_$::env(CORNERS) -cell_name $::env(DESIGN) \
  $::env(BUILD_DIR)/6_final_$::env(CORNERS).lib
