# The kit's extraction of a routed database, in a session of its own: the
# extraction rewrites each net's wiring and drops the detailed router's
# patches (140,109 of them on the routed engine, run X6 in
# runs/eco_stage.rst), so a session that extracts writes no database.
#   EXTRACT_DB      the database, under BUILD_DIR
#   EXTRACT_SPEF    the SPEF that it writes there
#   EXTRACT_REPORT  a report under reports/, to which the slack on that SPEF,
#                   read back at each corner, is appended
#   EXTRACT_TAG     the word that names those lines (before, after)
# A database that is missing, a SPEF that is not written or that leaves
# drivers without parasitics stop the session with an error.
source $::env(FLOW_DIR)/load.tcl
set database $::env(BUILD_DIR)/$::env(EXTRACT_DB)
if {![file exists $database]} {
  error "extract: $database is missing"
}
load_design $::env(EXTRACT_DB) $::env(SDC_FUNC) 1
free_scan_controls
set block [ord::get_db_block]
set tag $::env(EXTRACT_TAG)

# a net that bears the name of an instance (the spare groups' tie nets)
# would be read back from SPEF as that instance's pin: it takes a suffix, as
# in the ECO and final stages, so that the SPEF names what they read
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# the SPEF read at each corner; a routed net without parasitics in it
# (a driver that the annotation report lists, on a net with wires) is an error
proc read_extraction {spef} {
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extract: $spef is missing or empty"
  }
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
  set block [ord::get_db_block]
  set missing {}
  foreach name [regexp -all -inline -line {^ \S+$} $text] {
    set name [string trim $name]
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
      set term [$block findBTerm $name]
    }
    if {$term ne "NULL" && [$term getNet] ne "NULL" && [[$term getNet] getWire] ne "NULL"} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "extract: [llength $missing] routed nets have no parasitics in $spef (drivers [lrange $missing 0 4])"
  }
}

# endpoints whose hold slack at any corner lies below MARGIN ps
proc hold_endpoint_count {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr {$margin - 0.001}] -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return [llength [lsort -unique $pins]]
}

set spef $::env(BUILD_DIR)/$::env(EXTRACT_SPEF)
file delete $spef
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
  error "extract: $spef was not written"
}
read_extraction $spef
retime_ports [list read_spef_corners $spef]

# the slack on the extraction, corner by corner, in ps
set report [open $::env(BUILD_DIR)/reports/$::env(EXTRACT_REPORT) a]
foreach corner $::corners {
  set scene [sta::find_scene $corner]
  puts $report "setup_wns_${tag}_${corner}_ps [sta::format_time [sta::worst_slack_scene $scene max] 1]"
  puts $report "setup_tns_${tag}_${corner}_ps [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]"
  puts $report "hold_wns_${tag}_${corner}_ps [sta::format_time [sta::worst_slack_scene $scene min] 1]"
}
puts $report "hold_endpoints_below_0_ps_${tag} [hold_endpoint_count 0]"
puts $report "hold_endpoints_below_$::env(HOLD_MARGIN)_ps_${tag} [hold_endpoint_count $::env(HOLD_MARGIN)]"
close $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
