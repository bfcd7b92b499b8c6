# ECO on the routed database, stage 5_3_eco between routing and the final
# stage. Up to four sessions: flow/extract.tcl extracts 5_route.odb; this
# one decides what to repair, makes the edits on 5_route.odb and writes
# 5_3_eco_placed.odb; flow/eco_route.tcl routes the changed nets and writes
# 5_3_eco.odb; then flow/extract.tcl times the result.
#
# Timing here reads the SPEF of 5_route.odb (5_3_eco_routed.spef) at each
# corner. No session that writes a database extracts: extract_parasitics
# rewrites every net's wiring and drops the detailed router's patches, and a
# detailed route after it counted about 790,000 markers on the wiring that
# it kept (runs X4 and X5, cause in runs/eco_stage.rst).
#
# What is repaired, on that extraction:
#  - a flop's clock pin whose transition at the slow corner exceeds
#    ECO_CLOCK_SLEW (ps; 65 by default, as sign-off's limit of 60 ps at TT
#    reads about 8% more there) gets a clock buffer of its own beside it (a
#    spare flop at the end of a long leaf wire is the case it serves);
#  - hold endpoints whose slack at SS or FF lies below ECO_HOLD_MARGIN (ps;
#    0 by default, the bar of sign-off). With ECO_MAX_HOLD_BUFFERS = N: a
#    hold buffer at each of the N worst of them, and no repair_timing (a
#    small, bounded change). Without it: hold repair with that margin, and a
#    buffer at each endpoint that it leaves below 0 ps (RSZ-0064), in up to
#    four rounds;
#  - without ECO_MAX_HOLD_BUFFERS, setup when its worst slack at SS or FF is
#    below 0 ps: setup repair without a margin;
#  - the nets that ECO_EXTRA_NETS names (nets, or pins such as the ones of a
#    DRT-1231 stop, which stand for their nets) are routed again.
# So by default the stage repairs what sign-off would fail on timing. With
# none of these to do, 5_3_eco.odb is a copy of 5_route.odb and the report
# says so; the markers that reports/5_2_route_drc.rpt holds are counted in
# the report but are no reason for an ECO on their own, and their nets are
# routed again only along with a route that the edits need.
# Every cell that was placed before is LOCKED while the new and resized
# cells are legalized. The nets whose pins changed or whose cells moved, the
# named nets and the nets of 5_2_route's markers lose their wires; every
# other net keeps its wires and its guides. Then fill, incremental global
# routing (new guides for the changed nets), 5_3_eco_placed.odb and
# reports/5_3_eco_nets.txt (the nets to route).
#
# reports/5_3_eco.rpt gets the slack before, the edits and the nets to
# route; the route and the extraction add theirs.
set start [clock seconds]
source $::env(FLOW_DIR)/load.tcl
proc knob {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set slew_limit [knob ECO_CLOCK_SLEW 65]
set max_hold_buffers [knob ECO_MAX_HOLD_BUFFERS ""]
set hold_margin [knob ECO_HOLD_MARGIN 0]
set extra_nets [knob ECO_EXTRA_NETS ""]
set threshold_swaps [knob ECO_THRESHOLD_SWAPS 1]
# the database that the pass edits and its extraction: 5_route.odb and
# 5_3_eco_routed.spef in the first pass; in a second pass (flow/flow.mk,
# when the first pass's route leaves hold below 0 ps) the first pass's
# routed database and its extraction
set base_db [knob ECO_BASE_DB 5_route.odb]
set routed_spef $::env(BUILD_DIR)/[knob ECO_BASE_SPEF 5_3_eco_routed.spef]
set clock_buffer [lindex $::env(CTS_BUFS) 0]
set hold_cell BUFx2_ASAP7_75t_L
set slew_cell BUFx4_ASAP7_75t_L
set reports $::env(BUILD_DIR)/reports
if {$max_hold_buffers ne "" && (![string is integer -strict $max_hold_buffers] || $max_hold_buffers < 0)} {
  error "eco: ECO_MAX_HOLD_BUFFERS is '$max_hold_buffers', not a count"
}
if {$threshold_swaps ni {0 1}} {
  error "eco: ECO_THRESHOLD_SWAPS is '$threshold_swaps', not 0 or 1"
}
foreach {name value} [list ECO_HOLD_MARGIN $hold_margin ECO_CLOCK_SLEW $slew_limit] {
  if {![string is double -strict $value]} {
    error "eco: $name is '$value', not a number of ps"
  }
}

# the stage's report: lines of "key value", written afresh by this session
file delete $::env(BUILD_DIR)/5_3_eco.odb $::env(BUILD_DIR)/5_3_eco_placed.odb $::env(BUILD_DIR)/5_3_eco_markers.odb
set report [open $reports/5_3_eco.rpt w]
proc record {key value} {
  puts $::report "$key $value"
  flush $::report
  puts "eco: $key $value"
}

load_design $base_db $::env(SDC_FUNC) 1
record base "$base_db with [file tail $routed_spef]"
free_scan_controls
set block [ord::get_db_block]

# a net that bears the name of an instance (the spare groups' tie nets)
# would be read back from SPEF as that instance's pin: it takes a suffix,
# as in flow/extract.tcl and the final stage
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# the extraction of 5_route.odb, read at each corner; a routed net without
# parasitics in it is an error
proc read_extraction {spef} {
  if {![file exists $spef] || [file size $spef] == 0} {
    error "eco: $spef is missing or empty (flow/extract.tcl on 5_route.odb writes it)"
  }
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach name [regexp -all -inline -line {^ \S+$} $text] {
    set name [string trim $name]
    set term [$::block findITerm $name]
    if {$term eq "NULL"} {
      set term [$::block findBTerm $name]
    }
    if {$term ne "NULL" && [$term getNet] ne "NULL" && [[$term getNet] getWire] ne "NULL"} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "eco: [llength $missing] routed nets have no parasitics in $spef (drivers [lrange $missing 0 4])"
  }
}
read_extraction $routed_spef
retime_ports [list read_spef_corners $routed_spef]
set setup_wns_before {}
set hold_wns_before {}
foreach corner $::corners {
  set scene [sta::find_scene $corner]
  set setup [sta::format_time [sta::worst_slack_scene $scene max] 1]
  set hold [sta::format_time [sta::worst_slack_scene $scene min] 1]
  record setup_wns_before_${corner}_ps $setup
  record hold_wns_before_${corner}_ps $hold
  lappend setup_wns_before $setup
  lappend hold_wns_before $hold
}
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/5_3_eco_before_hold.rpt

# hold endpoints below MARGIN ps at any corner, worst first
proc hold_endpoints {margin} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max [expr {$margin - 0.001}] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  set pairs {}
  dict for {pin slack} $slacks {
    lappend pairs [list $pin $slack]
  }
  set pins {}
  foreach pair [lsort -real -index 1 $pairs] {
    lappend pins [lindex $pair 0]
  }
  return $pins
}

# a net by its name, or by one of its pins (INSTANCE/PIN, or PIN/PORT as
# the router names a port), with the brackets escaped or not: the database
# keeps them escaped, reports may not
proc find_net {name} {
  set bare [string map {\\ {}} $name]
  set forms [lsort -unique [list $name $bare [string map {[ \\[ ] \\]} $bare]]]
  foreach form $forms {
    foreach candidate [list $form ${form}_net] {
      set net [$::block findNet $candidate]
      if {$net ne "NULL"} {
        return $net
      }
    }
    set term [$::block findITerm $form]
    if {$term eq "NULL" && [string match PIN/* $form]} {
      set term [$::block findBTerm [string range $form 4 end]]
    }
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  error "eco: no net or pin named $name"
}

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
record clock_sinks_above_limit_before "[llength $slow_sinks] (ECO_CLOCK_SLEW $slew_limit ps at SS)"
foreach sink $slow_sinks {
  puts [format "eco:   %s %.1f ps" {*}$sink]
}
set hold_pins [hold_endpoints $hold_margin]
record hold_endpoints_below_margin_before "[llength $hold_pins] (ECO_HOLD_MARGIN $hold_margin ps)"

# data nets with an input pin whose transition exceeds its limit at any
# corner on the extraction (sign-off's electrical check). Placement's
# estimate cannot see a long routed wire: in run RL6 a buffer's net of 64
# loads in a 77 um column reached 321.5 ps at its far loads, against
# 320 ps. Clock pins and macro pins are left to the clock tree.
set slew_nets {}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
tee -quiet -variable slew_text {report_check_types -max_slew -violators -digits 4}
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $slew_text] {
  if {[dict exists $clock_pins $name]} continue
  set term [$block findITerm $name]
  if {$term eq "NULL" || [$term getNet] eq "NULL" || ![$term isInputSignal]} continue
  if {[[[$term getInst] getMaster] isBlock]} continue
  set net [[$term getNet] getName]
  if {$net ni $slew_nets} {
    lappend slew_nets $net
  }
  puts "eco:   slew over the limit at $name (net $net)"
}
record slew_nets_over_limit_before "[llength $slew_nets] ([join $slew_nets { }])"

# the router's markers in 5_2_route, and their nets
set marker_nets {}
set markers_before 0
set drc_report $reports/5_2_route_drc.rpt
if {[file exists $drc_report]} {
  set text [read [set channel [open $drc_report]]][close $channel]
  set markers_before [regexp -all {violation type} $text]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend marker_nets [[find_net $name] getName]
  }
}
set marker_nets [lsort -unique $marker_nets]
record markers_of_5_2_route "$markers_before ([llength $marker_nets] nets; routed again only along with the edits' route)"
# the nets that ECO_EXTRA_NETS names
set named {}
foreach name [regexp -all -inline {\S+} $extra_nets] {
  lappend named [[find_net $name] getName]
}
set named [lsort -unique $named]
record nets_named [llength $named]

# what sign-off would fail, and what the options ask for
set setup_wns [tcl::mathfunc::min {*}$setup_wns_before]
set hold_wns [tcl::mathfunc::min {*}$hold_wns_before]
set repair_setup [expr {$max_hold_buffers eq "" && $setup_wns < 0}]
if {$max_hold_buffers ne ""} {
  set hold_pins [lrange $hold_pins 0 [expr {$max_hold_buffers - 1}]]
}
set reasons {}
if {[llength $slow_sinks]} {
  lappend reasons "[llength $slow_sinks] flop clock pins above $slew_limit ps at SS"
}
if {[llength $hold_pins]} {
  lappend reasons "[llength $hold_pins] hold endpoints to repair below $hold_margin ps"
}
if {[llength $slew_nets]} {
  lappend reasons "[llength $slew_nets] data nets with pins above their slew limit"
}
if {$repair_setup} {
  lappend reasons "setup slack [format %.1f $setup_wns] ps"
}
if {[llength $named]} {
  lappend reasons "[llength $named] nets named by ECO_EXTRA_NETS"
}

# nothing to repair: the routed database goes on as it is
proc copy_routed {why} {
  file copy -force $::env(BUILD_DIR)/$::base_db $::env(BUILD_DIR)/5_3_eco.odb
  # the copy keeps the date of its source; make needs the target newer
  # than its inputs
  file mtime $::env(BUILD_DIR)/5_3_eco.odb [clock seconds]
  record result "nothing to repair ($why): 5_3_eco.odb is a copy of $::base_db"
  record edits 0
  record nets_to_route 0
  record edit_session_s [expr {[clock seconds] - $::start}]
  close $::report
  exit
}
if {![llength $reasons]} {
  set why [format "worst setup slack %.1f ps, worst hold slack %.1f ps at SS and FF" $setup_wns $hold_wns]
  append why ", no hold endpoint below $hold_margin ps"
  if {$max_hold_buffers eq "0"} {
    append why " buffered (ECO_MAX_HOLD_BUFFERS 0)"
  }
  if {$max_hold_buffers ne "" && $setup_wns < 0} {
    append why ", setup not repaired with ECO_MAX_HOLD_BUFFERS"
  }
  append why ", no flop clock pin above $slew_limit ps, no data pin above its slew limit, no net named"
  copy_routed $why
}
record repair [join $reasons "; "]
set marked [lsort -unique [concat $marker_nets $named]]

# Hold by threshold swaps first: a cell on a failing hold path takes its
# slower twin of the same footprint (SLVT to LVT, LVT to RVT, pins and
# outline alike) while its endpoint misses and setup through it keeps its
# margin. No wire changes, where a new buffer sends the router over the
# whole block, which on the engine takes about 28 GB (run X6r in
# runs/eco_stage.rst). ECO_THRESHOLD_SWAPS=0 skips them. The swaps aim 1 ps
# above the margin, since with both corners loaded the stage reads ports
# within 0.5 ps of sign-off (runs/port_timing.rst).
proc slower_twin {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        return $name
      }
      return ""
    }
  }
  return ""
}
proc endpoint_hold_slack {pin} {
  set objects [get_pins -quiet $pin]
  if {![llength $objects]} {
    set objects [get_ports $pin]
  }
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -to $objects -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc hold_path_cells {pin} {
  set objects [get_pins -quiet $pin]
  if {![llength $objects]} {
    set objects [get_ports $pin]
  }
  set cells {}
  foreach path [find_timing_paths -path_delay min -to $objects -group_path_count 1 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set term [sta::sta_to_db_pin [get_property $point pin]]
      if {$term eq "NULL" || ![$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      lappend cells [list $inst [$term getMTerm]]
    }
  }
  return $cells
}
set swap_target [expr {$hold_margin + 1.0}]
set swaps {}
if {$threshold_swaps && ![llength $slow_sinks] && ![llength $slew_nets] && !$repair_setup && ![llength $named] && [llength $hold_pins]} {
  foreach pin $hold_pins {
    set changed 1
    while {[endpoint_hold_slack $pin] < $swap_target && $changed} {
      set changed 0
      foreach item [hold_path_cells $pin] {
        lassign $item inst mterm
        set from [[$inst getMaster] getName]
        set to [slower_twin $from]
        if {$to eq ""} continue
        set before [endpoint_hold_slack $pin]
        replace_cell [$inst getName] $to
        set setup [get_property [get_pins [$inst getName]/[$mterm getName]] slack_max]
        if {$setup < $::env(SETUP_MARGIN) || [endpoint_hold_slack $pin] <= $before} {
          replace_cell [$inst getName] $from
          continue
        }
        lappend swaps "[$inst getName] $from $to"
        set changed 1
        break
      }
    }
    puts [format "eco: %s hold %.1f ps after threshold swaps" $pin [endpoint_hold_slack $pin]]
  }
  foreach swap $swaps {
    puts "eco: swapped $swap"
  }
  set left [hold_endpoints $hold_margin]
  if {![llength $left]} {
    write_db $::env(BUILD_DIR)/5_3_eco.odb
    record result "hold repaired by [llength $swaps] threshold swaps, no wire changed: 5_3_eco.odb is $base_db with those cells"
    record edits "[llength $swaps] (0 cells added; [llength $swaps] cells swapped to a slower threshold: [join $swaps {, }])"
    record nets_to_route 0
    record edit_session_s [expr {[clock seconds] - $::start}]
    close $::report
    exit
  }
  record threshold_swaps "[llength $swaps], leaving [llength $left] hold endpoints below $hold_margin ps for the edits below"
}

# the cells as they stand, and each net's pins, to find what the edits change
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      lappend list [$iterm getName]
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
remove_fillers
set pins_before [net_pins $block]
set placed {}
set cells_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
set instances_before [llength [$block getInsts]]
global_route -start_incremental
# The resizer estimates the nets that the edits change (the new nets have
# no global route until the end of the incremental one): from placement,
# while every other net keeps the SPEF.
est::set_parasitics_src placement

# a buffer at a pin (at its shapes, which for an SRAM lie on the macro's
# edge), to be legalized beside it
proc buffer_at_pin {pin cell name} {
  set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
}

set clock_buffers 0
foreach sink $slow_sinks {
  buffer_at_pin [lindex $sink 0] $clock_buffer eco_clkbuf_$clock_buffers
  incr clock_buffers
}

# a data net over its slew limit: the half of its loads farthest from the
# driver moves to a buffer at their centre, which halves the wire that the
# driver sees and gives the far loads a short one of their own. The kept
# nets on the other inputs of the moved loads' cells lose their wires too:
# the new net reaches each of those cells between their pins, and with
# their wires kept it met one of them in end-of-line and spacing markers
# on M2 (run EJ1 in runs/eco_stage.rst)
set slew_buffers 0
set slew_neighbours {}
foreach name $slew_nets {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getName] $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    puts "eco: slew net $name: [llength $loads] loads and driver '$driver', left to the report"
    continue
  }
  lassign $driver dx dy
  set ranked {}
  foreach load $loads {
    lassign $load pin x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $pin $x $y]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
  set sx 0
  set sy 0
  set pins {}
  foreach item $far {
    lassign $item distance pin x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend pins $pin
    foreach iterm [[[$block findITerm $pin] getInst] getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial] || [$other getName] eq $name || ![$iterm isInputSignal]} {
        continue
      }
      if {[$other getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      lappend slew_neighbours [$other getName]
    }
  }
  set cx [ord::dbu_to_microns [expr {$sx / [llength $far]}]]
  set cy [ord::dbu_to_microns [expr {$sy / [llength $far]}]]
  insert_buffer -buffer_cell $slew_cell -load_pins [get_pins $pins] -location [list $cx $cy] \
    -buffer_name eco_slew_$slew_buffers -net_name eco_slew_${slew_buffers}_net
  puts "eco: slew net $name: [llength $pins] of [llength $loads] loads moved to eco_slew_$slew_buffers at ($cx, $cy)"
  incr slew_buffers
}
set slew_neighbours [lsort -unique $slew_neighbours]
record slew_neighbour_nets "[llength $slew_neighbours] kept nets on the other inputs of the moved loads' cells, routed again ([join [lrange $slew_neighbours 0 7] { }])"

set hold_buffers 0
proc buffer_hold_pins {pins} {
  foreach pin $pins {
    if {![llength [get_pins -quiet $pin]]} {
      puts "eco: hold endpoint $pin is a port, left to the report"
      continue
    }
    buffer_at_pin $pin $::hold_cell eco_hold_$::hold_buffers
    incr ::hold_buffers
  }
}
if {$max_hold_buffers ne ""} {
  buffer_hold_pins $hold_pins
} else {
  # setup by sizing, threshold swaps and pin swaps alone: removing a buffer
  # builds the merged net from the global routes, which the guides of a
  # routed database do not always close (RSZ-0074 on the installed flow's
  # gcd, run X6c in runs/eco_stage.rst), and new buffers or clones would
  # make nets that the router must place from scratch
  if {$repair_setup} {
    repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }
  for {set round 1} {$round <= 4 && [llength $hold_pins]} {incr round} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5
    set left [hold_endpoints 0]
    puts "eco: round $round: [llength $left] hold endpoints below 0 ps after repair"
    if {![llength $left]} {
      break
    }
    buffer_hold_pins $left
  }
}

# only new and resized cells move
set resized 0
foreach inst $placed {
  if {[[$inst getMaster] getName] eq [lindex [dict get $cells_before [$inst getName]] 0]} {
    $inst setPlacementStatus LOCKED
  } else {
    incr resized
  }
}
set added [expr {[llength [$block getInsts]] - $instances_before}]
record edits "[expr {$added + $resized}] ($added cells added: $clock_buffers clock buffers, $slew_buffers slew buffers, $hold_buffers hold buffers at endpoints, [expr {$added - $clock_buffers - $slew_buffers - $hold_buffers}] by repair_timing; $resized cells resized)"
detailed_placement
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# nets whose pins changed or whose cells moved, and the named nets, lose
# their wires
set pins_after [net_pins $block]
set changed {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend changed $name
  }
}
set moved 0
foreach inst $placed {
  if {[dict get $cells_before [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend changed [$net getName]
      }
    }
  }
}
record cells_moved "$moved of the cells placed before (moved or resized)"
set dirty [lsort -unique [concat $changed $marked $slew_neighbours]]
if {![llength $dirty]} {
  copy_routed "the edits changed no net"
}
# a net that was in the block before the edits loses its wires here, unless
# the edits took them already (the nets of a cell that repair_timing resized
# had none left on the installed flow's gcd)
set destroyed 0
set lost 0
set new_nets 0
foreach name $dirty {
  set wire [[$block findNet $name] getWire]
  if {![dict exists $pins_before $name]} {
    incr new_nets
  } elseif {$wire ne "NULL"} {
    incr destroyed
  } else {
    incr lost
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set fill_cells {}
foreach flavor {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# Every net keeps its guides. The router's first passes leave a net that has
# wires alone, and its later passes, which may rip up a kept net beside a
# marker, route it again on them: without its guides such a net went astray
# and the markers grew (run X6c in runs/eco_stage.rst).

write_db $::env(BUILD_DIR)/5_3_eco_placed.odb
set channel [open $reports/5_3_eco_nets.txt w]
puts $channel [join $dirty \n]
close $channel
record nets_to_route "[llength $dirty] ($destroyed wires removed, $lost nets without wires after the edits, $new_nets new nets; reports/5_3_eco_nets.txt)"
record edit_session_s [expr {[clock seconds] - $start}]
close $report
