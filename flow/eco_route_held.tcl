# Second session of the ECO's held route: the router on the DEF that
# flow/eco_hold.py wrote from 5_3_eco_placed.odb, in which every net that
# keeps its wires is special wiring, with the changed nets' guides. The
# router routes the changed nets alone and reads the held wiring as fixed
# shapes; its pin access covers the changed nets' pins only. The design is
# read from the DEF, not from a database: a router that reads a routed
# database's access points and redoes them for some pins only crashed on
# writing its result (run X6b in runs/eco_stage.rst).
#
# Every marker whose sources name a changed net or a cell on one, and every
# changed net with two pins or more left without wires, fails the stage;
# markers among held nets alone are counted (the router's checker marks
# kept wiring at its tile edges that sign-off's routing check leaves out:
# runs X6p and X6n2). The routed design is written as 5_3_eco_held.odb,
# from which flow/eco_splice.py copies the changed nets' wires.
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
foreach file {5_3_eco_held.def 5_3_eco_held.guide} {
  if {![file exists $::env(BUILD_DIR)/$file] || [file size $::env(BUILD_DIR)/$file] == 0} {
    fail "$file is missing or empty"
  }
}
read_def $::env(BUILD_DIR)/5_3_eco_held.def
set block [ord::get_db_block]

# the nets to route: the changed nets, or in a repair round the nets of the
# checker's markers (ECO_ROUTE_NETS)
set nets_file [expr {[info exists ::env(ECO_ROUTE_NETS)] && $::env(ECO_ROUTE_NETS) ne "" ? $::env(ECO_ROUTE_NETS) : "$reports/5_3_eco_nets.txt"}]
set channel [open $nets_file]
set dirty [lsort -unique [regexp -all -inline {\S+} [read $channel]]]
close $channel
set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr regular
    if {[lsearch -exact -sorted $dirty [$net getName]] < 0} {
      fail "net [$net getName] is neither held nor among the nets to route ([file tail $nets_file])"
    }
  }
}
foreach name $dirty {
  if {[$block findNet $name] eq "NULL"} {
    fail "net $name of [file tail $nets_file] not in 5_3_eco_held.def"
  }
}
record held_route_regular_nets $regular

read_guides $::env(BUILD_DIR)/5_3_eco_held.guide
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)

# ECO_NDR_SPACING (um, off when empty): the nets to route take a
# non-default rule with this spacing on M2 and M3. The router's check of a
# rule's spacing is euclidean and applies against held wiring, where its
# corner-spacing check does not (run X8), so a spacing of the corner rule's
# 0.02 um keeps a new line end off the corner of a held one. The rule only
# steers the route: flow/eco_splice.py copies the wires without it.
if {[info exists ::env(ECO_NDR_SPACING)] && $::env(ECO_NDR_SPACING) ne ""} {
  set spacing $::env(ECO_NDR_SPACING)
  create_ndr -name eco_spacing -spacing [list M2 $spacing M3 $spacing]
  foreach name $dirty {
    assign_ndr -ndr eco_spacing -net $name
  }
  record route_rule "eco_spacing: $spacing um spacing on M2 and M3 for the [llength $dirty] nets to route"
}

set drc_file $reports/5_3_eco_drc.rpt
file delete $drc_file
set end_iter [expr {[info exists ::env(ECO_DROUTE_END_ITER)] && $::env(ECO_DROUTE_END_ITER) ne "" ? $::env(ECO_DROUTE_END_ITER) : 64}]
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

# With ECO_KEEP_CLOCKS=1 (B1) no clock net is routed again, so a marker
# between a changed net and a held clock names, in place of the clock, the
# held signal nets whose shapes on the routing layers come within
# crowd_margin um of the marker: with the clock's track taken, the changed
# net needs room that only they can give. On RL2's top, the flag net's new
# landing sat under a held M3 wire of another net, and the router took the
# held clock's M3 track next to it (reports/5_3_eco_drc.rpt of B1's top).
set keep_clocks [expr {[info exists ::env(ECO_KEEP_CLOCKS)] && $::env(ECO_KEEP_CLOCKS) eq "1"}]
set crowd_margin 0.15
proc held_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}
proc crowding_nets {block bbox margin} {
  if {![regexp {\(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $bbox -> x1 y1 x2 y2]} {
    fail "a marker's box that cannot be read: '$bbox'"
  }
  set dbu [$block getDbUnitsPerMicron]
  set wx1 [expr {round(($x1 - $margin) * $dbu)}]
  set wy1 [expr {round(($y1 - $margin) * $dbu)}]
  set wx2 [expr {round(($x2 + $margin) * $dbu)}]
  set wy2 [expr {round(($y2 + $margin) * $dbu)}]
  set found {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] > $wx1 && [$box xMin] < $wx2 && [$box yMax] > $wy1 && [$box yMin] < $wy2} {
          lappend found [$net getName]
          break
        }
      }
      if {[lindex $found end] eq [$net getName]} break
    }
  }
  if {![llength $found]} {
    fail "no held signal net within $margin um of the clock marker at $bbox to route again"
  }
  return [lsort -unique $found]
}

set dirty_cells {}
foreach name $dirty {
  foreach iterm [[$block findNet $name] getITerms] {
    lappend dirty_cells [[$iterm getInst] getName]
  }
}
set dirty_cells [lsort -unique $dirty_cells]
set edit_markers {}
set held_markers 0
set blocking_nets {}
foreach entry $entries {
  set own 0
  set held_sources {}
  foreach source [regexp -all -inline {\S+} [lindex $entry 1]] {
    if {[regexp {^net:(.*)$} $source -> name]} {
      if {[lsearch -exact -sorted $dirty $name] >= 0} {
        set own 1
      } else {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
          lappend held_sources $name
        }
      }
    } elseif {[regexp {^inst:(.*)$} $source -> name] && [lsearch -exact -sorted $dirty_cells $name] >= 0} {
      set own 1
    }
  }
  if {$own} {
    lappend edit_markers "[lindex $entry 0] ([lindex $entry 1]) [lindex $entry 2]"
    foreach name $held_sources {
      set net [held_net $block $name]
      if {$keep_clocks && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        # a held clock is never routed again: the held signal nets
        # around the marker give way instead
        set crowding [crowding_nets $block [lindex $entry 2] $crowd_margin]
        record clock_marker "[lindex $entry 0] against held clock $name: the held signal nets within $crowd_margin um of it are routed again next ([join $crowding { }])"
        lappend blocking_nets {*}$crowding
      } else {
        lappend blocking_nets $name
      }
    }
  } else {
    incr held_markers
  }
}
# the held signal nets in markers of the changed nets: a held wire that a
# changed net cannot pass (a short at a new cell's pin) stays where it is,
# so the make recipe routes again with these nets among the changed ones
set channel [open $reports/5_3_eco_marker_nets.txt w]
puts $channel [join [lsort -unique $blocking_nets] \n]
close $channel
set unrouted {}
foreach name $dirty {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
record nets_rerouted "[llength $dirty] ([file tail $nets_file])"
record markers_left "$markers (router's count; [llength $entries] in [file tail $drc_file]: [llength $edit_markers] on changed nets or their cells, $held_markers among held nets alone)"
record nets_unrouted [llength $unrouted]
write_db $::env(BUILD_DIR)/5_3_eco_held.odb
if {[llength $edit_markers] || $markers > [llength $entries] || [llength $unrouted]} {
  fail "[llength $edit_markers] markers on changed nets or their cells ([lrange $edit_markers 0 2]), [llength $unrouted] changed nets without wires ([lrange $unrouted 0 9]); the routed design is 5_3_eco_held.odb"
}
record route_session_s [expr {[clock seconds] - $start}]
close $report
