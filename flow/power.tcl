source $::env(FLOW_DIR)/load.tcl
load_design 2_2_macros.odb $::env(SDC_FUNC)

# well taps, staggered every 25 um, so that every cell lies well within the
# kit's 30 um of a tap on both its wells; row ends take a tap as end cap
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

source $::env(PDN_TCL)
pdngen

foreach hook [split $::env(POST_FLOORPLAN_HOOKS)] {
  source $hook
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(BUILD_DIR)/2_floorplan.odb
