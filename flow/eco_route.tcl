# Detailed routing of the ECO's changed nets, in a session of its own after
# flow/eco.tcl, which wrote 5_3_eco_placed.odb (edits legalized, the changed
# nets' wires removed, fill, incremental global route) and
# reports/5_3_eco_nets.txt (the nets to route), and flow/eco_access.py,
# which left no kept wire ending truncated on a pin away from the pin's
# access points. This is the stage's incremental route (ECO_ROUTE=incremental,
# the default). Every other net starts with its wires, the router's patches
# and its guides, but the router visits every tile of the block and takes up
# the wiring there, so that the session needs about the memory of a whole
# route's first pass (run X6 in runs/eco_stage.rst), and its passes do route
# kept nets again: 264 of them on A0's engine after pass 0 (X6n3b) and after
# pass 2 (X6n4).
#
# The route fails the stage, each time with reports/5_3_eco.rpt saying why:
#  - the router stops with an error or crashes. DRT-1231 (a pin without an
#    access point) came from kept wires that end truncated on a pin, on the
#    edge of a worker, with all the pin's access points in the next worker
#    (run X6r); flow/eco_access.py removes those ends before the route, and
#    should the stop come all the same, the make recipe routes again with
#    that pin's net among the changed ones;
#  - a marker is left whose sources name a changed net or a cell on one, or
#    a changed net with two pins or more has no wires: the database is then
#    written as 5_3_eco_markers.odb, to be looked at, and the kept signal
#    nets in those markers go to reports/5_3_eco_marker_nets.txt, which the
#    make recipe routes again with the changed nets in its next attempt.
# Markers among kept nets and cells alone are counted, not failed. The first
# pass checks every tile, and on a routed database read back the checker
# marks kept wiring at its tile edges that its own route had left clean
# (runs X6p and X6n2 in runs/eco_stage.rst); sign-off's routing check runs
# the checker afresh and judges the routing. For the same reason the route
# stops after the router's three incremental passes (0 to 2) by default: its
# repair passes would take up kept nets at every such marker of the block.
# Else 5_3_eco.odb is written, before any extraction.
set start [clock seconds]
source $::env(FLOW_DIR)/load.tcl
set reports $::env(BUILD_DIR)/reports
set report [open $reports/5_3_eco.rpt a]
proc record {key value} {
  puts $::report "$key $value"
  flush $::report
  puts "eco: $key $value"
}
proc fail {message} {
  record result "FAIL: $message"
  record route_session_s [expr {[clock seconds] - $::start}]
  close $::report
  error "eco: $message"
}
if {![file exists $::env(BUILD_DIR)/5_3_eco_placed.odb]} {
  fail "5_3_eco_placed.odb is missing"
}
load_design 5_3_eco_placed.odb $::env(SDC_FUNC) 1
set block [ord::get_db_block]

set channel [open $reports/5_3_eco_nets.txt]
set dirty [lsort -unique [regexp -all -inline {\S+} [read $channel]]]
close $channel
foreach name $dirty {
  if {[$block findNet $name] eq "NULL"} {
    fail "net $name of reports/5_3_eco_nets.txt not found"
  }
}

# the wiring of the nets that keep theirs, to count afterwards how much of
# it the router changed: each wire's length in entries, and its first and
# last entries
proc kept_wiring {block dirty} {
  set wiring [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [lsearch -sorted $dirty [$net getName]] >= 0} {
      continue
    }
    set last [expr {[$wire length] - 1}]
    dict set wiring [$net getName] [list [$wire length] [$wire getOpcode 0] [$wire getData 0] \
      [$wire getOpcode $last] [$wire getData $last]]
  }
  return $wiring
}
set kept_before [kept_wiring $block $dirty]

set drc_file $reports/5_3_eco_drc.rpt
file delete $drc_file $reports/5_3_eco_marker_nets.txt
set end_iter [expr {[info exists ::env(ECO_DROUTE_END_ITER)] && $::env(ECO_DROUTE_END_ITER) ne "" ? $::env(ECO_DROUTE_END_ITER) : 2}]
set route_start [clock seconds]
if {[catch {detailed_route -output_drc $drc_file -droute_end_iter $end_iter -verbose 1} message]} {
  fail "detailed_route stopped: $message"
}
record detailed_route_s [expr {[clock seconds] - $route_start}]

# the router's markers: its own count, and the entries of the report that
# it wrote, each as its type, its sources and its box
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
set entries_before {}
foreach entry [drc_entries $reports/5_2_route_drc.rpt] {
  lappend entries_before [list [lindex $entry 0] [lindex $entry 2]]
}

# the cells on a changed net
set dirty_cells {}
foreach name $dirty {
  foreach iterm [[$block findNet $name] getITerms] {
    lappend dirty_cells [[$iterm getInst] getName]
  }
}
set dirty_cells [lsort -unique $dirty_cells]

# a marker is the edit's when a changed net or a cell on one is among its
# sources; the report escapes brackets as the database's names do
set edit_markers {}
set kept_markers 0
set old_markers 0
foreach entry $entries {
  set own 0
  foreach source [regexp -all -inline {\S+} [lindex $entry 1]] {
    if {[regexp {^net:(.*)$} $source -> name] && [lsearch -exact -sorted $dirty $name] >= 0} {
      set own 1
    } elseif {[regexp {^inst:(.*)$} $source -> name] && [lsearch -exact -sorted $dirty_cells $name] >= 0} {
      set own 1
    }
  }
  if {$own} {
    lappend edit_markers "[lindex $entry 0] ([lindex $entry 1]) [lindex $entry 2]"
  } else {
    incr kept_markers
  }
  if {[lsearch -exact $entries_before [list [lindex $entry 0] [lindex $entry 2]]] >= 0} {
    incr old_markers
  }
}

# every changed net with two pins or more is wired again
set unrouted {}
foreach name $dirty {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
# the nets that kept their wires, and how many of those the router changed
set kept_after [kept_wiring $block $dirty]
set touched 0
dict for {name signature} $kept_before {
  if {![dict exists $kept_after $name] || [dict get $kept_after $name] ne $signature} {
    incr touched
  }
}
record nets_rerouted "[llength $dirty] (reports/5_3_eco_nets.txt)"
record nets_kept "[dict size $kept_before] ($touched of them with wires changed by the router)"
record markers_left "$markers (router's count; [llength $entries] in [file tail $drc_file]: [llength $edit_markers] on changed nets or their cells, $kept_markers among kept nets and cells alone; $old_markers of all in 5_2_route_drc.rpt as well)"
record nets_unrouted [llength $unrouted]
if {[llength $edit_markers] || $markers > [llength $entries] || [llength $unrouted]} {
  write_db $::env(BUILD_DIR)/5_3_eco_markers.odb
  # the kept signal nets in the edit's markers, for the stage's next
  # attempt to route along with the changed ones (the make recipe reads
  # them); clock and special nets keep their wires in every attempt
  set blocking {}
  foreach entry $edit_markers {
    foreach {- name} [regexp -all -inline {net:([^\s)]+)} $entry] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [lsearch -exact -sorted $dirty $name] < 0} {
        lappend blocking $name
      }
    }
  }
  set blocking [lsort -unique $blocking]
  if {[llength $blocking]} {
    set channel [open $reports/5_3_eco_marker_nets.txt w]
    puts $channel [join $blocking \n]
    close $channel
  }
  record marker_nets "[llength $blocking] kept signal nets in the edit's markers, for the next attempt ([join $blocking { }])"
  fail "[llength $edit_markers] markers on changed nets or their cells ([lrange $edit_markers 0 2]), [llength $unrouted] changed nets without wires ([lrange $unrouted 0 9]); the database is 5_3_eco_markers.odb"
}
# the database before any extraction
write_db $::env(BUILD_DIR)/5_3_eco.odb
if {[llength $entries]} {
  record result "routed, no marker on a changed net or its cells ($kept_markers among kept nets and cells alone, left to sign-off's routing check): 5_3_eco.odb"
} else {
  record result "routed clean: 5_3_eco.odb"
}
record route_session_s [expr {[clock seconds] - $start}]
close $report
