# Setup slack of the engine's weight register paths (w1_q to w2_q of each
# lane) at SS in the functional mode, on the netlist and parasitics that
# sign-off writes from the engine's final layout. Revision B1 would put a
# clamp of spare gates between these two registers, which costs 180 to
# 400 ps at SS (design review, row R10), so the slack of these paths is
# the room that the clamp has.
#
#   sta -no_init -exit scripts/weight_paths.tcl
#
# Environment (set by make weight-paths):
#   WEIGHT_NETLIST   the engine's final netlist
#   WEIGHT_SPEF      its SS parasitics
#   WEIGHT_SDC       the functional constraints
#   WEIGHT_PLATFORM  the ASAP7 platform folder
#   WEIGHT_REPORT    the report to write
#   WEIGHT_NEED      the clamp's cost to compare with, in ps (400)
#
# The readout fails when a file is missing, when a parasitics or netlist
# line is not read, when a lane lacks its twelve paths, or when the worst slack is
# below WEIGHT_NEED.

foreach name {WEIGHT_NETLIST WEIGHT_SPEF WEIGHT_SDC WEIGHT_PLATFORM WEIGHT_REPORT WEIGHT_NEED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL environment variable $name is not set"
    exit 1
  }
}
foreach name {WEIGHT_NETLIST WEIGHT_SPEF WEIGHT_SDC} {
  if {![file exists $::env($name)]} {
    puts "FAIL $name: $::env($name) does not exist"
    exit 1
  }
}

suppress_msg 1212
set nldm $::env(WEIGHT_PLATFORM)/lib/NLDM
foreach vt {LVT SLVT RVT} {
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x64.lib
read_verilog $::env(WEIGHT_NETLIST)
link_design -no_black_boxes slice_engine

# every parasitics line must be read: a warning from read_spef fails
set spef_divider [lindex [exec grep -m1 DIVIDER $::env(WEIGHT_SPEF)] 1]
sta::set_path_divider $spef_divider
sta::redirect_string_begin
set code [catch {read_spef $::env(WEIGHT_SPEF)} message]
set text [sta::redirect_string_end]
if {$code || [regexp -nocase {warning|error} $text]} {
  puts "FAIL read_spef: $message $text"
  exit 1
}
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(WEIGHT_SDC)
set_propagated_clock [all_clocks]

set need $::env(WEIGHT_NEED)
set report [open $::env(WEIGHT_REPORT) w]
puts $report "weight register paths, w1_q to w2_q, setup at SS, func"
puts $report "netlist $::env(WEIGHT_NETLIST)"
puts $report "parasitics $::env(WEIGHT_SPEF)"
set failed 0
set worst ""
# w2_q takes its name from the net it drives, so synthesis names it after
# the accumulator's weight input (u_accumulator.in_w); the paths are found
# from w1_q, whose only loads are w2_q's twelve bits
foreach lane {0 1} {
  set first [get_cells -quiet "g_lane\\\[$lane\\\].u_weight.w1_q*"]
  if {[llength $first] != 12} {
    puts $report "FAIL lane $lane: [llength $first] w1_q registers found, 12 expected"
    incr failed
    continue
  }
  set paths [find_timing_paths -path_delay max -from $first -group_path_count 1000 -endpoint_path_count 1]
  set slacks {}
  set ends {}
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    # the scan inputs that chains give these flops are not weight paths
    if {[string match */SI $end]} {
      continue
    }
    lappend slacks [get_property $path slack]
    lappend ends $end
  }
  if {[llength $ends] != 12 || [llength [lsearch -all -inline -not -glob $ends *u_accumulator.in_w*/D]]} {
    puts $report "FAIL lane $lane: [llength $ends] data endpoints from w1_q, the 12 bits of w2_q (u_accumulator.in_w) expected: $ends"
    incr failed
    continue
  }
  set slacks [lsort -real $slacks]
  set lane_worst [lindex $slacks 0]
  puts $report [format "lane %d: %d endpoints, worst slack %.1f ps, best %.1f ps" $lane [llength $ends] $lane_worst [lindex $slacks end]]
  if {$worst eq "" || $lane_worst < $worst} {
    set worst $lane_worst
  }
  report_checks -path_delay max -from $first -to [get_pins -quiet "g_lane\\\[$lane\\\].u_accumulator.in_w*/D"] -digits 1 > $::env(WEIGHT_REPORT).lane$lane
}
if {$worst ne ""} {
  puts $report [format "worst slack %.1f ps against the clamp's %s ps" $worst $need]
  if {$worst < $need} {
    puts $report "FAIL the worst weight path leaves less room than the clamp needs"
    incr failed
  }
}
close $report
puts [read [set channel [open $::env(WEIGHT_REPORT)]]][close $channel]
exit [expr {$failed ? 1 : 0}]
