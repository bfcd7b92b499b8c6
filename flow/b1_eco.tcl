# Revision B1 on A0's routed database: the spare gates that flow/b1_map.py
# chose are wired into the changed cones, the nets whose pins changed lose
# their wires and get new guides from an incremental global route, and no
# cell moves. B1_A0_DB is A0's final database, B1_PLAN the mapper's plan,
# BUILD_DIR the B1 level's folder. B1_EXTRA_NETS names nets, or pins
# standing for their nets, whose wires are removed as well (for a DRT-1231
# stop, or a marker against a net that the plan does not touch). A clock
# net among them is an error, since B1 keeps A0's clock tree with its wires.
# B1_ROUTE says what follows the edits:
#   held (the default)  the edited database is written as
#                       5_3_eco_placed.odb with the touched nets in
#                       reports/5_3_eco_nets.txt, and the make recipe routes
#                       them by the routed-database ECO stage's held route
#                       (flow/eco_hold.py, flow/eco_route_held.tcl,
#                       flow/eco_splice.py, flow/eco_check.tcl)
#   incremental         an incremental detailed route in this session, which
#                       on the engine costs the memory and time of a whole
#                       route (runs X6n to X6n4 in runs/eco_stage.rst)
#   0                   the edits alone, written as 5_3_b1_edited.odb, which
#                       serves a placed or globally routed database too
# The session loads no timing views and extracts nothing, because an
# extraction drops the detailed router's patches from every wire it reads.
set start [clock seconds]
set platform /opt/orfs/flow/platforms/asap7
set_thread_count $::env(NUM_CORES)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach lef [split $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_db $::env(B1_A0_DB)
set block [ord::get_db_block]
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)
set route [expr {[info exists ::env(B1_ROUTE)] && $::env(B1_ROUTE) ne "" ? $::env(B1_ROUTE) : "held"}]
if {$route ni {held incremental 0}} {
  error "b1_eco: B1_ROUTE must be held, incremental or 0, not '$route'"
}
set extra_nets [expr {[info exists ::env(B1_EXTRA_NETS)] ? $::env(B1_EXTRA_NETS) : ""}]
set iterations [expr {[info exists ::env(B1_ROUTE_ITERATIONS)] && $::env(B1_ROUTE_ITERATIONS) ne "" ? $::env(B1_ROUTE_ITERATIONS) : 2}]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set report [open $reports/5_3_b1_eco.rpt w]
proc record {key value} {
  puts $::report "$key $value"
  flush $::report
  puts "b1_eco: $key $value"
}

# cells and places before the edits, to show afterwards that none moved
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

if {$route ne "0"} {
  global_route -start_incremental
}

# the plan: "net NAME" makes a net, "connect INSTANCE PIN NET" moves a pin
# onto a net. Names are split on spaces and never read as Tcl lists, since
# the database escapes the brackets of bus bits.
set channel [open $::env(B1_PLAN)]
set lines [split [string trim [read $channel]] \n]
close $channel
set touched {}
set created 0
set spares_used {}
set a0_pins_moved 0
foreach line $lines {
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    net {
      set name [lindex $fields 1]
      if {[$block findNet $name] ne "NULL"} {
        error "b1_eco: net $name exists already"
      }
      odb::dbNet_create $block $name
      lappend touched $name
      incr created
    }
    connect {
      lassign $fields - inst_name pin net_name
      set inst [$block findInst $inst_name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "b1_eco: no instance $inst_name or net $net_name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "b1_eco: $inst_name has no pin $pin"
      }
      # dont_touch on a spare and its tie net would refuse the move; the
      # spare keeps it afterwards, so that no later repair resizes it
      set old [$iterm getNet]
      set inst_dont_touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      if {$old ne "NULL"} {
        set old_dont_touch [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_dont_touch
        lappend touched [$old getName]
      }
      $iterm connect $net
      $inst setDoNotTouch $inst_dont_touch
      lappend touched $net_name
      if {[string match spare_* $inst_name]} {
        lappend spares_used $inst_name
      } else {
        incr a0_pins_moved
      }
    }
    default {
      error "b1_eco: unknown plan line: $line"
    }
  }
}
set spares_used [lsort -unique $spares_used]
record spare_gates_used "[llength $spares_used] ($a0_pins_moved input pins of A0 cells moved onto them)"

# a net that the moves leave without pins is removed
set emptied 0
set kept_touched {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  } else {
    lappend kept_touched $name
  }
}
set touched $kept_touched

# the nets named by hand lose their wires too: a net by its name, or by one
# of its pins (INSTANCE/PIN, or PIN/PORT as the router names a port), with
# the brackets escaped or not, since the database keeps them escaped
proc find_net {block name} {
  set bare [string map {\\ {}} $name]
  foreach form [lsort -unique [list $name $bare [string map {[ \\[ ] \\]} $bare]]] {
    set net [$block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
    set term [$block findITerm $form]
    if {$term eq "NULL" && [string match PIN/* $form]} {
      set term [$block findBTerm [string range $form 4 end]]
    }
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  error "b1_eco: no net or pin named $name in B1_EXTRA_NETS"
}
foreach name [regexp -all -inline {\S+} $extra_nets] {
  set net [find_net $block $name]
  if {[$net getSigType] eq "CLOCK"} {
    error "b1_eco: [$net getName] in B1_EXTRA_NETS is a clock net, whose wires B1 keeps"
  }
  lappend touched [$net getName]
}
set touched [lsort -unique $touched]

# the touched nets lose their wires; a net left with one pin (an A0
# inverter whose register now reads a spare) is not routed again
set destroyed 0
set single 0
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr single
  }
}
set unwired [expr {[llength $touched] - $destroyed - $created}]
puts "b1_eco: [llength $touched] nets touched ($created new), $destroyed wires removed, $unwired without wires before, $single left with one pin, $emptied emptied and removed"

# no cell moved, changed, appeared or went
proc count_moved {block cells_before} {
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
      incr moved
    }
  }
  return $moved
}

# the touched nets; the sign-off configuration's [frozen] except list is
# taken from the layouts afterwards (flow/eco_frozen.py)
proc write_touched {nets} {
  set channel [open $::reports/5_3_b1_nets.txt w]
  puts $channel [join $nets \n]
  close $channel
}

if {$route eq "0"} {
  set moved [count_moved $block $cells_before]
  set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
  record nets_touched "[llength $touched] ($created new, $destroyed wires removed, $unwired without wires before, $single left with one pin, $emptied emptied and removed)"
  record cells_moved_or_added "$moved moved or changed, $added added"
  write_db $::env(BUILD_DIR)/5_3_b1_edited.odb
  write_touched $touched
  record result "edited, not routed: 5_3_b1_edited.odb"
  record time_s [expr {[clock seconds] - $start}]
  close $report
  if {$moved || $added} {
    error "b1_eco: $moved cells moved or changed, $added added"
  }
  exit
}

global_route -end_incremental -congestion_report_file $reports/5_3_b1_eco_congestion.rpt

# the held route's input: the edited database with the touched nets' new
# guides, and the touched nets; the route, the copy of their wires and the
# checker's windows run in sessions of their own (eco/b1.mk)
if {$route eq "held"} {
  set moved [count_moved $block $cells_before]
  set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
  record nets_touched "[llength $touched] ($created new, $destroyed wires removed, $unwired without wires before, $single left with one pin, $emptied emptied and removed)"
  record cells_moved_or_added "$moved moved or changed, $added added"
  if {$moved || $added} {
    record result "FAIL: $moved cells moved or changed, $added added"
    close $report
    error "b1_eco: $moved cells moved or changed, $added added"
  }
  file delete $::env(BUILD_DIR)/5_3_eco.odb
  write_db $::env(BUILD_DIR)/5_3_eco_placed.odb
  set channel [open $reports/5_3_eco_nets.txt w]
  puts $channel [join $touched \n]
  close $channel
  write_touched $touched
  record result "edited: 5_3_eco_placed.odb, the touched nets to route in reports/5_3_eco_nets.txt"
  record time_s [expr {[clock seconds] - $start}]
  close $report
  exit
}

# an incremental detailed route: every other net keeps its wires, the
# router's patches and its guides. It stops after the router's three
# incremental passes (0 to 2), which leave a net that has wires alone: on a
# routed database read back, the first pass marks kept wiring at its tile
# edges across the whole block, and the repair passes would take up kept
# nets at each of those markers (flow/eco_route.tcl)
set drc_file $reports/5_3_b1_eco_drc.rpt
file delete $drc_file
set route_start [clock seconds]
if {[catch {detailed_route -output_drc $drc_file -droute_end_iter $iterations -verbose 1} message]} {
  if {[string match *DRT-1231* $message]} {
    record result "detailed routing stopped with DRT-1231: name the nets of the pins without access in B1_EXTRA_NETS and run again"
  }
  record time_s [expr {[clock seconds] - $start}]
  close $report
  error $message
}
set route_time [expr {[clock seconds] - $route_start}]

# markers: the router's count, and the entries of its report, each as its
# type, its sources and its box. A marker whose sources name a touched net
# or a cell on one is B1's and fails; a marker among kept nets and cells
# alone is counted and left to sign-off's routing check.
proc drc_entries {file} {
  set entries {}
  if {[file exists $file]} {
    set text [read [set channel [open $file]]][close $channel]
    foreach entry [lrange [split [string map [list "violation type" \x01] $text] \x01] 1 end] {
      set type [string trim [lindex [split $entry \n] 0] ": "]
      set sources [string trim [lindex [regexp -inline {srcs:([^\n]*)} $entry] 1]]
      lappend entries [list $type $sources [regexp -inline {bbox[^\n]*} $entry]]
    }
  }
  return $entries
}
set markers [drt::detailed_route_num_drvs]
set entries [drc_entries $drc_file]
set touched_sorted [lsort -unique $touched]
set touched_cells {}
foreach name $touched_sorted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend touched_cells [[$iterm getInst] getName]
  }
}
set touched_cells [lsort -unique $touched_cells]
set new_markers {}
set kept_markers 0
foreach entry $entries {
  set own 0
  foreach source [regexp -all -inline {\S+} [lindex $entry 1]] {
    if {[regexp {^net:(.*)$} $source -> name] && [lsearch -exact -sorted $touched_sorted $name] >= 0} {
      set own 1
    } elseif {[regexp {^inst:(.*)$} $source -> name] && [lsearch -exact -sorted $touched_cells $name] >= 0} {
      set own 1
    }
  }
  if {$own} {
    lappend new_markers "[lindex $entry 0] ([lindex $entry 1]) [lindex $entry 2]"
  } else {
    incr kept_markers
  }
}

# every touched net with two pins or more has wires again
set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}

set moved [count_moved $block $cells_before]
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]

record nets_rerouted "[expr {[llength $touched] - $single}] ($created new nets, $destroyed wires removed, $unwired without wires before; $single left with one pin and no wire)"
record markers "$markers (router's count; [llength $entries] in [file tail $drc_file]: [llength $new_markers] on touched nets or their cells, $kept_markers among kept nets and cells alone)"
record nets_unrouted [llength $unrouted]
record cells_moved_or_added "$moved moved or changed, $added added"
record detailed_route_s $route_time

if {[llength $new_markers] || $markers > [llength $entries] || [llength $unrouted] || $moved || $added} {
  write_db $::env(BUILD_DIR)/5_3_b1_eco_failed.odb
  record result "FAIL: markers on touched nets or their cells, unrouted nets or moved cells; the database is 5_3_b1_eco_failed.odb"
  record time_s [expr {[clock seconds] - $start}]
  close $report
  error "b1_eco: [llength $new_markers] markers on touched nets or their cells ([lrange $new_markers 0 2]), [llength $unrouted] unrouted nets ([lrange $unrouted 0 9]), $moved cells moved, $added added"
}
write_db $::env(BUILD_DIR)/5_3_eco.odb
write_touched $touched
record result "routed: 5_3_eco.odb"
record time_s [expr {[clock seconds] - $start}]
close $report
