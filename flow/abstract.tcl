# the slow view alone: with several corners loaded, write_timing_model does
# not say which corner's delays it writes
set ::env(CORNERS) SS
source $::env(FLOW_DIR)/load.tcl

# write_timing_model adds a clock port's driving cell to every arc, so the
# views are written from the constraints without the port drivers
set handle [open $::env(SDC_FUNC)]
set constraints [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set view_sdc $::env(BUILD_DIR)/3_abstract.sdc
set handle [open $view_sdc w]
puts $handle $constraints
close $handle

load_design 3_place.odb $view_sdc
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN)_slow -cell_name $::env(DESIGN) $::env(BUILD_DIR)/3_abstract_slow.lib
# every layer that the block uses is blocked whole, since its routing is not
# there yet
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/3_abstract.lef
