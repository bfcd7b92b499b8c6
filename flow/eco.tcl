# ECO on the routed database, before the final stage. Not part of the flow
# yet. On the routed engine (run X4 in runs/first_pass.rst) its detailed
# routing read a guide for every net and counted 790,046 markers; with the
# guides of unchanged nets cleared (run X5) it read 8,311 guides and found
# no marker through 20% of its first pass, and then the same 790,053
# markers, which come from the wiring it kept as the router reads it back.
# The stage waits until that is understood.
#
# The routed wires are
# extracted with the kit's rules and timed at both corners; then
#  - a clock sink whose transition at the slow corner exceeds
#    ECO_CLOCK_SLEW (ps; 65 by default, as the limit of 60 ps at TT reads
#    about 8% more there) gets a clock buffer of its own beside it (a spare
#    flop at the end of a long leaf wire is the case it serves),
#  - setup repair without a margin, then hold repair on the extracted
#    parasitics with the level's margin, and each endpoint that it leaves
#    (RSZ-0064) gets a buffer at its pin, in up to four rounds,
#  - the nets that the detailed router's report names are routed again.
# Cells that were placed before stay where they are: only new and resized
# cells are legalized. The nets whose pins changed lose their wires, and incremental
# global and detailed routing connect them again. A second extraction
# reports the slack that the final stage starts from.
source $::env(FLOW_DIR)/load.tcl
load_design 5_route.odb $::env(SDC_FUNC) 1
free_scan_controls
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]
set dry [expr {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)}]
set slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 65}]
set clock_buffer [lindex $::env(CTS_BUFS) 0]
set hold_cell BUFx2_ASAP7_75t_L

# the kit's extraction, read back so that timing sees it
proc extracted_timing {tag} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef $::env(BUILD_DIR)/5_3_eco_$tag.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}

proc slack_summary {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# each net's pins, to find the nets that the edits change
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# hold endpoints below the margin, at any corner
proc hold_endpoints {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr {$margin - 0.001}] -group_path_count 10000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $pins]
}

# a net that bears the name of an instance (the spare groups' tie nets)
# would be read back from SPEF as that instance's pin: it takes a suffix,
# as in the final stage
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

extracted_timing routed
slack_summary "routed, extracted"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/5_3_eco_before_hold.rpt

# flops' clock pins whose transition exceeds the limit at the slow corner.
# The SRAMs' clock pins, on the macro tree, keep the limit of their own view.
set slow_sinks {}
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $slew_limit} {
    lappend slow_sinks [list [get_full_name $pin] $slew]
  }
}
puts "eco: [llength $slow_sinks] clock sinks above $slew_limit ps at the slow corner"
foreach sink $slow_sinks {
  puts [format "eco:   %s %.1f ps" {*}$sink]
}
set hold_pins [hold_endpoints $::env(HOLD_MARGIN)]
puts "eco: [llength $hold_pins] hold endpoints below the $::env(HOLD_MARGIN) ps margin"
if {$dry} {
  foreach pin [lrange $hold_pins 0 40] { puts "eco:   hold $pin" }
  exit
}

remove_fillers
set before [net_pins $block]
set placed {}
set cells_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
global_route -start_incremental

# a clock buffer of its own, beside each slow clock sink
set index 0
foreach sink $slow_sinks {
  set pin [lindex $sink 0]
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set box [[$iterm getInst] getBBox]
  set x [expr {[ord::dbu_to_microns [$box xMin]]}]
  set y [expr {[ord::dbu_to_microns [$box yMin]]}]
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $pin] -location [list $x $y] \
    -buffer_name eco_clkbuf_$index -net_name eco_clk_$index
  incr index
}

# setup where the extraction misses it, without a margin
repair_timing -setup -setup_margin 0

# hold: the resizer first, then a buffer at each pin that it leaves, in up
# to four rounds while endpoints remain below zero
set index 0
for {set round 1} {$round <= 4} {incr round} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 5
  set left [hold_endpoints 0]
  puts "eco: round $round: [llength $left] hold endpoints below 0 ps after repair"
  if {![llength $left]} {
    break
  }
  foreach pin $left {
    if {![llength [get_pins -quiet $pin]]} {
      puts "eco: hold endpoint $pin is a port, left to the report"
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set box [[$iterm getInst] getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name eco_hold_$index -net_name eco_hold_$index
    incr index
  }
}

# only new and resized cells move
set resized 0
foreach inst $placed {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq [lindex [dict get $cells_before $name] 0]} {
    $inst setPlacementStatus LOCKED
  } else {
    incr resized
  }
}
puts "eco: $resized cells resized, $index buffers at hold endpoints"
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed, and the nets of the router's markers, lose their wires
set after [net_pins $block]
set dirty {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend dirty $name
  }
}
foreach inst $placed {
  set was [dict get $cells_before [$inst getName]]
  if {$was ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend dirty [$net getName]
      }
    }
  }
}
set drc_report $reports/5_2_route_drc.rpt
if {[file exists $drc_report]} {
  set text [read [set channel [open $drc_report]]][close $channel]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend dirty $name
  }
}
set destroyed 0
set dirty_db {}
foreach name [lsort -unique $dirty] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: net $name not found"
  }
  lappend dirty_db [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength [lsort -unique $dirty]] nets changed or marked, $destroyed wires removed"

set fill_cells {}
foreach flavor {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
# the detailed router takes up every net that has a guide: only the
# changed nets keep theirs
set dirty_names [lsort -unique $dirty_db]
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  if {[lsearch -sorted $dirty_names [$net getName]] < 0} {
    $net clearGuides
  } else {
    incr kept
  }
}
puts "eco: guides kept on $kept nets"
detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(BUILD_DIR)/5_3_eco.odb

extracted_timing eco
slack_summary "after the ECO, extracted"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/5_3_eco_after_hold.rpt
