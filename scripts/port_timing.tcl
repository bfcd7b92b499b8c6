# Port budgets read before and after the parasitics: a routed database is
# loaded as the flow loads it (the SDC read with the tree built, before any
# parasitics), its SPEF is read at each corner, the hold slack of the worst
# path from each named port is printed, then the SDC is read again on those
# parasitics (retime_ports in flow/load.tcl) and the same paths are printed
# again, with the reference register that each reading picked and the full
# path of the first port after the second. The figures of runs/port_timing.rst
# come from it. Run in openroad from the project's root with the level's
# environment (flow/flow.mk's level_env) and:
#   PORT_TIMING_DB     the database, under BUILD_DIR (5_route.odb)
#   PORT_TIMING_SPEF   its extraction (a path)
#   PORT_TIMING_PORTS  input ports, separated by spaces
#   CORNERS            the corners to load (SS FF as the flow, or one)
source $::env(FLOW_DIR)/load.tcl
load_design $::env(PORT_TIMING_DB) $::env(SDC_FUNC) 1
free_scan_controls
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
set ports [split $::env(PORT_TIMING_PORTS)]
proc show {tag} {
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "port_timing: $tag reference [get_full_name $pin]"
  }
  foreach port $::ports {
    foreach corner $::corners {
      set paths [find_timing_paths -path_delay min -from [get_ports $port] -corner $corner]
      if {![llength $paths]} {
        error "port_timing: no hold path from $port at $corner"
      }
      set path [lindex $paths 0]
      puts [format "port_timing: %s %s %s hold %.2f ps to %s" $tag $port $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
read_spef_corners $::env(PORT_TIMING_SPEF)
show before
retime_ports [list read_spef_corners $::env(PORT_TIMING_SPEF)]
show after
foreach corner $::corners {
  report_checks -path_delay min -from [get_ports [lindex $ports 0]] -corner $corner -digits 2 -fields {slew cap}
}
