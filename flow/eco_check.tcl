# The router's checker after a held route, on windows around the changed
# nets, in fresh sessions. The router judges a changed net against held
# wiring as fixed shapes, and it left one M2 corner spacing between a
# rerouted clock net and a held net unmarked that the checker finds once
# both are regular nets again (run X6h2 in runs/eco_stage.rst). A bare
# check marks shapes at its tiles' edges that are not faults, so each
# window is checked on the database before the ECO and on the one after,
# each in a session of its own (the checker keeps the design that it read
# first), and each marker that the database after adds is checked again in
# a box centred on it, in a third session.
#
#   ECO_CHECK_MODE     after: the windows are the changed nets' wire boxes
#                      (their guides and cells) widened by ECO_CHECK_MARGIN
#                      um (1) and merged where they overlap, written to
#                      reports/5_3_eco_check/windows.txt with the changed
#                      nets' cells; then the check.
#                      before: the check on those windows, then the
#                      comparison: a marker (type, layer and box) of the
#                      database after that the database before has not in
#                      the same window is a candidate
#                      (reports/5_3_eco_check/candidates.txt).
#                      confirm: on the database after, each candidate in a
#                      box of 2 x ECO_CHECK_CONFIRM um (1) centred on it; a
#                      candidate marked again there is a marker that the ECO
#                      added.
#   ECO_CHECK_DB       the database (a path)
#   ECO_CHECK_NETS     the changed nets, one a line (reports/5_3_eco_nets.txt)
#   ECO_CHECK_REPORT   the stage's report under reports/, appended to
#
# Every marker that the ECO added fails the confirm session; its signal nets
# that are not changed nets go to reports/5_3_eco_marker_nets.txt, and all
# its signal nets to reports/5_3_eco_check/marker_all_nets.txt, for the
# make recipe's next attempt and for a repair round
# (flow/eco_held_route.sh). With ECO_KEEP_CLOCKS=1 (B1) clock nets go to
# neither list, so that no repair round routes a clock net again. A window
# that the checker cannot check, or a missing file, is an error.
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
set mode $::env(ECO_CHECK_MODE)
if {$mode ni {before after confirm}} {
  error "eco_check: ECO_CHECK_MODE must be after, before or confirm, not '$mode'"
}
set database $::env(ECO_CHECK_DB)
if {![file exists $database]} {
  error "eco_check: $database is missing"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports
set dir $reports/5_3_eco_check
file mkdir $dir
set report [open $reports/$::env(ECO_CHECK_REPORT) a]
proc record {key value} {
  puts $::report "$key $value"
  flush $::report
  puts "eco: $key $value"
}

set channel [open $::env(ECO_CHECK_NETS)]
set dirty [lsort -unique [regexp -all -inline {\S+} [read $channel]]]
close $channel

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

if {$mode eq "after"} {
  set margin [expr {[info exists ::env(ECO_CHECK_MARGIN)] && $::env(ECO_CHECK_MARGIN) ne "" ? $::env(ECO_CHECK_MARGIN) : 1.0}]
  set grow [expr {round($margin * $dbu)}]
  set die [$block getDieArea]
  set boxes {}
  set cells {}
  foreach name $dirty {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_check: changed net $name not in $database"
    }
    foreach iterm [$net getITerms] {
      lappend cells [[$iterm getInst] getName]
    }
    if {[$net getWire] eq "NULL"} {
      continue
    }
    # the wire's box, from its guides (the router keeps a net's wires in
    # its guides' gcells) and its cells (Tcl gets no box from a wire)
    set xs {}
    set ys {}
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      lappend xs [$rect xMin] [$rect xMax]
      lappend ys [$rect yMin] [$rect yMax]
    }
    foreach iterm [$net getITerms] {
      set rect [[$iterm getInst] getBBox]
      lappend xs [$rect xMin] [$rect xMax]
      lappend ys [$rect yMin] [$rect yMax]
    }
    # a net of one pin keeps a landing at that pin without guides, so its
    # cell stands for its wire
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco_check: changed net $name has wires but no guides"
    }
    lappend boxes [list \
      [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $grow)}] [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $grow)}] \
      [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $grow)}] [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $grow)}]]
  }
  # merge overlapping boxes until none overlap
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach box $boxes {
      set joined 0
      for {set i 0} {$i < [llength $out]} {incr i} {
        set other [lindex $out $i]
        if {[overlap $box $other]} {
          lassign $box x1 y1 x2 y2
          lassign $other u1 v1 u2 v2
          lset out $i [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend out $box
      }
    }
    set boxes $out
  }
  set channel [open $dir/windows.txt w]
  puts $channel [join $boxes \n]
  close $channel
  set channel [open $dir/cells.txt w]
  puts $channel [join [lsort -unique $cells] \n]
  close $channel
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
  }
  record check_windows "[llength $boxes] around [llength $dirty] changed nets, [format %.0f $area] um2 (margin $margin um)"
} elseif {$mode eq "before"} {
  if {![file exists $dir/windows.txt]} {
    error "eco_check: $dir/windows.txt is missing: the session on the database after runs first"
  }
  set channel [open $dir/windows.txt]
  set boxes [split [string trim [read $channel]] \n]
  close $channel
}

proc drc_entries {file} {
  set text [read [set channel [open $file]]][close $channel]
  set entries {}
  foreach entry [lrange [split [string map [list "violation type" \x01] $text] \x01] 1 end] {
    set type [string trim [lindex [split $entry \n] 0] ": "]
    set sources [string trim [lindex [regexp -inline {srcs:([^\n]*)} $entry] 1]]
    set place [lindex [regexp -inline {bbox[^\n]*} $entry] 0]
    if {$type eq "" || $place eq ""} {
      error "eco_check: an entry of $file without its type or box: [string range $entry 0 200]"
    }
    lappend entries [list $type $sources $place]
  }
  return $entries
}

# confirm: each candidate marker checked again in a box centred on it. The
# bare checker marks shapes at its tiles' edges that are not faults (on the
# installed flow's gcd, a corner spacing found in a box from 2 to 10 um is
# not found in any box centred on it, run X7 in runs/eco_stage.rst); a box
# centred on a marker puts it inside a tile, where a real fault is marked
# again and such an artefact is not.
if {$mode eq "confirm"} {
  set margin [expr {[info exists ::env(ECO_CHECK_CONFIRM)] && $::env(ECO_CHECK_CONFIRM) ne "" ? $::env(ECO_CHECK_CONFIRM) : 1.0}]
  if {![file exists $dir/candidates.txt]} {
    error "eco_check: $dir/candidates.txt is missing: the sessions after and before run first"
  }
  set channel [open $dir/candidates.txt]
  set candidates [split [string trim [read $channel]] \n]
  close $channel
  set new {}
  set others {}
  set all {}
  set artefacts 0
  set index 0
  foreach candidate $candidates {
    if {$candidate eq ""} {
      continue
    }
    lassign $candidate type sources place own held nets
    if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $place -> x1 y1 x2 y2]} {
      error "eco_check: a candidate without a box: $candidate"
    }
    set cx [expr {($x1 + $x2) / 2.0}]
    set cy [expr {($y1 + $y2) / 2.0}]
    set box [list [expr {round(($cx - $margin) * $dbu)}] [expr {round(($cy - $margin) * $dbu)}] \
      [expr {round(($cx + $margin) * $dbu)}] [expr {round(($cy + $margin) * $dbu)}]]
    set file $dir/confirm_$index.rpt
    file delete $file
    drt::check_drc -box $box -output_file $file
    if {![file exists $file]} {
      error "eco_check: the checker wrote no report for candidate $index ($box)"
    }
    incr index
    set found 0
    foreach entry [drc_entries $file] {
      if {[lindex $entry 0] eq $type && [lindex $entry 2] eq $place} {
        set found 1
      }
    }
    if {!$found} {
      incr artefacts
      continue
    }
    lappend new "$type ($sources) $place[expr {$own ? {} : { (no changed net)}}]"
    lappend others {*}$held
    lappend all {*}$nets
  }
  set channel [open $reports/5_3_eco_marker_nets.txt w]
  puts $channel [join [lsort -unique $others] \n]
  close $channel
  # every signal net of the confirmed markers, changed or held, for a repair round
  set channel [open $dir/marker_all_nets.txt w]
  puts $channel [join [lsort -unique $all] \n]
  close $channel
  set channel [open $dir/new_markers.txt w]
  puts $channel [join $new \n]
  close $channel
  record check_markers_new "[llength $new] confirmed in boxes of [expr {2 * $margin}] um centred on each, $artefacts of [llength $candidates] candidates not marked again there ([lrange $new 0 2])"
  if {[llength $new]} {
    record result "FAIL: the checker finds [llength $new] markers that the ECO added (reports/5_3_eco_check/new_markers.txt)"
  }
  close $report
  if {[llength $new]} {
    error "eco_check: [llength $new] markers that the ECO added ([lrange $new 0 2]); their other nets are in reports/5_3_eco_marker_nets.txt"
  }
  exit
}

# the checker on each window; its box is in database units
set index 0
set total 0
foreach box $boxes {
  if {[llength $box] != 4} {
    error "eco_check: a window that is not four numbers: '$box'"
  }
  set file $dir/${mode}_$index.rpt
  file delete $file
  lassign $box x1 y1 x2 y2
  drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $file
  if {![file exists $file]} {
    error "eco_check: the checker wrote no report for window $index ($box)"
  }
  incr index
}

set count 0
for {set i 0} {$i < [llength $boxes]} {incr i} {
  incr count [llength [drc_entries $dir/${mode}_$i.rpt]]
}
record check_markers_$mode "$count in [llength $boxes] windows ([expr {[clock seconds] - $start}] s)"

if {$mode eq "before"} {
  set kept_types {POWER GROUND}
  if {[info exists ::env(ECO_KEEP_CLOCKS)] && $::env(ECO_KEEP_CLOCKS) eq "1"} {
    lappend kept_types CLOCK
  }
  set channel [open $dir/cells.txt]
  set cells [lsort -unique [regexp -all -inline {\S+} [read $channel]]]
  close $channel
  set candidates {}
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    if {![file exists $dir/after_$i.rpt]} {
      error "eco_check: $dir/after_$i.rpt is missing"
    }
    set seen {}
    foreach entry [drc_entries $dir/before_$i.rpt] {
      dict incr seen "[lindex $entry 0] [lindex $entry 2]"
    }
    foreach entry [drc_entries $dir/after_$i.rpt] {
      set key "[lindex $entry 0] [lindex $entry 2]"
      if {[dict exists $seen $key] && [dict get $seen $key] > 0} {
        dict incr seen $key -1
        continue
      }
      set own 0
      set held {}
      foreach source [regexp -all -inline {\S+} [lindex $entry 1]] {
        if {[regexp {^net:(.*)$} $source -> name]} {
          set bare [string map {\\ {}} $name]
          if {[lsearch -exact -sorted $dirty $name] >= 0 || [lsearch -exact -sorted $dirty $bare] >= 0} {
            set own 1
            continue
          }
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet $bare]
          }
          if {$net eq "NULL" || [$net getSigType] ni $kept_types} {
            lappend held $name
          }
        } elseif {[regexp {^inst:(.*)$} $source -> name] && [lsearch -exact -sorted $cells $name] >= 0} {
          set own 1
        }
      }
      set nets {}
      foreach source [regexp -all -inline {\S+} [lindex $entry 1]] {
        if {[regexp {^net:(.*)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
          }
          if {$net eq "NULL" || [$net getSigType] ni $kept_types} {
            lappend nets $name
          }
        }
      }
      lappend candidates [list [lindex $entry 0] [lindex $entry 1] [lindex $entry 2] $own $held $nets]
    }
  }
  # the markers that the database after adds, each confirmed or not in a
  # session of its own on that database (mode confirm)
  set channel [open $dir/candidates.txt w]
  puts $channel [join $candidates \n]
  close $channel
  record check_markers_candidates "[llength $candidates] (reports/5_3_eco_check/candidates.txt)"
  close $report
} else {
  close $report
}
