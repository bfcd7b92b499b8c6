# Flat timing of the slice compounder across its hierarchy, in OpenSTA.
#
# Sign-off times each level on its own: the top reads the engine as a timing
# view, so paths that cross an engine's edge are timed against a model of the
# engine, and the engine's port budgets stand in for the top. This check
# links the engine's final netlist under the top's, reads the top's
# parasitics and each engine copy's own, and times the whole design in one
# OpenSTA session for each mode and corner, with one corner's libraries
# loaded.
#
#   sta -no_init -exit scripts/flat_timing.tcl
#
# The make targets flat-timing and flat-timing-bad set the environment:
#   FLAT_TIMING_STEP            session (one mode and corner) or summary
#   FLAT_TIMING_OUT             folder of reports and results
# a session:
#   FLAT_TIMING_MODE            func or shift
#   FLAT_TIMING_CORNER          SS or FF (the libraries' corner name)
#   FLAT_TIMING_SDC             the mode's constraints
#   FLAT_TIMING_ENGINE_NETLIST  the engine's final netlist
#   FLAT_TIMING_TOP_NETLIST     the top's final netlist
#   FLAT_TIMING_ENGINE_SPEF     the engine's parasitics; CORNER in the path
#                               stands for the corner's name
#   FLAT_TIMING_TOP_SPEF        the top's parasitics, likewise
#   FLAT_TIMING_ENGINES         the engine instances, each read with its SPEF
#   FLAT_TIMING_PLATFORM        the ASAP7 platform folder
#   FLAT_TIMING_REFERENCE_SDC   the constraints that the top's own sign-off
#                               timed in this mode and corner (its
#                               effective.sdc); MODE and CORNER in the path
#                               stand for the session's. The port budgets
#                               count from the reference pins named there.
#   FLAT_TIMING_PATHS           worst paths reported per path group
#   FLAT_TIMING_LATE_DERATE     optional: a late cell derate set after the
#                               SDC, which the bad-input target uses
#   FLAT_TIMING_NO_SPEF         1: no parasitics are read (development only;
#                               the run is then incomplete and fails)
#   FLAT_TIMING_IDEAL_CLOCKS    1: clocks stay ideal, for netlists without a
#                               clock tree (development only; fails likewise)
# the summary:
#   FLAT_TIMING_SESSIONS        MODE_CORNER names of the sessions to collect
#
# Port budgets. The SDC counts them from the register nearest the mean
# clock arrival (at_mean_arrival of the sign-off's SDC helper). Sign-off
# times the top with the engines and SRAMs as macros, so the mean is that of
# the top's own registers; linked flat here, the engines' registers (most
# of the design's) would move the mean into an engine and the budgets with
# it. The session therefore reads the reference pins from the top's
# sign-off constraints of the same mode and corner, one for each clock, and
# reads a run-time copy of the top's SDC in which each [at_mean_arrival
# CLOCK] is replaced by '-clock CLOCK -reference_pin PIN' with that pin.
# Once the tree is built the helper's at_mean_arrival also propagates the
# clocks, so the session propagates them. A missing file, a clock with no
# reference pin or with more than one, an SDC without at_mean_arrival, a
# call left in the copy, or a reference pin that the flat netlist lacks
# each fail the session.
#
# A session writes OUT/MODE_CORNER.rpt (the full report) and
# OUT/MODE_CORNER.result (figures and failures, one per line). The summary
# writes OUT/summary.rpt and exits 1 unless every session ran and passed.
# A session passes when it read every netlist and parasitics file without a
# warning, found exactly the engine instances it was given, left no loaded
# net without parasitics, clocked every register, left no endpoint
# unconstrained and no combinational loop, and found no negative setup,
# hold, recovery, removal, gating or pulse-width slack. Slew and capacitance
# limits are counted in the report, not judged.

proc env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc env_required {name} {
  set value [env $name]
  if {$value eq ""} {
    error "environment variable $name is not set"
  }
  return $value
}

# the result file: one "key value" line a figure, and a "fail reason" line
# for every failed item
set ::result {}
set ::failures {}
set ::notes {}
proc record {key value} {
  lappend ::result [list $key $value]
}
proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL $reason"
}
proc note {text} {
  lappend ::notes $text
  puts "NOTE $text"
}

# the report file and the run time of each phase
set ::start [clock milliseconds]
set ::phase_start $::start
proc report_text {text} {
  set stream [open $::report_file a]
  puts $stream $text
  close $stream
}
proc heading {title} {
  report_text "\n==== $title\n"
}
proc phase {name} {
  set now [clock milliseconds]
  set seconds [expr {($now - $::phase_start) / 1000.0}]
  record "seconds_$name" [format %.1f $seconds]
  puts [format "%-24s %7.1f s" $name $seconds]
  set ::phase_start $now
}

# run a body and return what its commands reported; an error stops the
# session with the text reported so far in the report
proc captured {body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} message options]
  set text [sta::redirect_string_end]
  if {$code == 1} {
    report_text $text
    return -options $options $message
  }
  return $text
}

# the count that check_setup prints for one of its flags: nothing for none,
# else a line 'Warning: There are N ...' (or 'is 1')
proc setup_count {flag} {
  set text [captured [list check_setup -verbose $flag]]
  report_text "check_setup $flag\n$text"
  if {[string trim $text] eq ""} {
    return 0
  }
  if {![regexp {There (?:are|is) (\d+) } $text -> count]} {
    error "check_setup $flag: unparsed output: [lindex [split $text \n] 0]"
  }
  return $count
}

# the loads of a driver's net across the hierarchy, as report_net counts them
proc load_count {driver} {
  set pins [get_pins -quiet $driver]
  if {[llength $pins] == 1} {
    set nets [get_nets -quiet -of_objects $pins]
    # an output pin on no net (a spare gate's, say) drives nothing
    if {$nets eq "NULL" || ![llength $nets]} {
      return 0
    }
  } else {
    # a top port drives the top net of its name
    set nets [get_nets -quiet $driver]
    if {[llength [get_ports -quiet $driver]] != 1 || [llength $nets] != 1} {
      error "unannotated driver $driver is no pin or port of the netlist"
    }
  }
  if {[llength $nets] != 1} {
    error "unannotated driver $driver has no net"
  }
  set text [captured [list report_net [get_full_name $nets]]]
  if {![regexp {Number of loads: (\d+)} $text -> loads]} {
    error "report_net [get_full_name $nets]: no count of loads"
  }
  return $loads
}

# the design name in a SPEF's header, to refuse the other level's file
proc spef_design {path} {
  if {[string match *.gz $path]} {
    set stream [open "|gzip -dc [list $path]"]
  } else {
    set stream [open $path]
  }
  set design ""
  for {set line 0} {$line < 40 && [gets $stream text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} {
      break
    }
  }
  catch {close $stream}
  return $design
}

# read one SPEF; any warning means that it names objects the netlist lacks
proc read_parasitics {label path args} {
  set text [captured [list read_spef {*}$args $path]]
  report_text "read_spef $args $path\n$text"
  set warnings [regexp -all -line {^Warning} $text]
  record "spef_warnings_$label" $warnings
  if {$warnings > 0} {
    fail "parasitics: $warnings warnings reading $path ($label), so it does not match the netlist; see the report"
  }
}

# the reference pin of each clock's port budgets in a written SDC:
# a dict clock -> pin; a clock with two pins is an error
proc reference_pins {path} {
  set stream [open $path]
  set pins [dict create]
  set lines 0
  while {[gets $stream line] >= 0} {
    if {![string match *-reference_pin* $line]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      close $stream
      error "$path: unparsed reference pin line '$line'"
    }
    incr lines
    dict lappend pins $clock $pin
  }
  close $stream
  set found [dict create]
  dict for {clock names} $pins {
    set names [lsort -unique $names]
    if {[llength $names] != 1} {
      error "$path: clock $clock has [llength $names] reference pins ($names)"
    }
    dict set found $clock [lindex $names 0]
  }
  if {![dict size $found]} {
    error "$path: no port delay with a reference pin"
  }
  return $found
}

# a copy of the SDC in which each [at_mean_arrival CLOCK] gives the
# reference pin of that clock; returns the number of calls replaced
proc reference_sdc_copy {source target references} {
  set text [read [set stream [open $source]]][close $stream]
  set replaced 0
  set copy ""
  set rest $text
  while {[regexp -indices {\[at_mean_arrival\s+(\w+)\]} $rest whole name]} {
    set clock [string range $rest {*}$name]
    if {![dict exists $references $clock]} {
      error "$source calls at_mean_arrival $clock, and the reference constraints name no pin for $clock"
    }
    append copy [string range $rest 0 [expr {[lindex $whole 0] - 1}]]
    append copy "\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
    set rest [string range $rest [expr {[lindex $whole 1] + 1}] end]
    incr replaced
  }
  append copy $rest
  if {$replaced == 0} {
    error "$source has no call of at_mean_arrival to count the port budgets from"
  }
  if {[string match *at_mean_arrival* [regsub -all -line {#.*$} $copy ""]]} {
    error "$source calls at_mean_arrival in a form that the copy does not replace"
  }
  set stream [open $target w]
  puts -nonewline $stream $copy
  close $stream
  return $replaced
}

proc finite {value} {
  return [expr {abs($value) < 1e20}]
}

# OpenSTA disables a cell's unconditional arc wherever case analysis makes
# one of its conditional arcs true. The kit's clock gates have a falling-only
# arc from CLK to GCLK under the condition ENA + SE, so a gate held open by
# scan_en or scan_mode passes no rising edge, and every register behind it
# goes untimed in shift mode. The session therefore reads a run-time copy of
# each sequential library in which the timing groups of a clock gate's GCLK
# pin carry no condition: both edges then pass, each with the worst of its
# arcs. Returns the number of condition lines left out.
proc mend_clock_gates {source target} {
  set in [open $source]
  set out [open $target.tmp w]
  set stack {}
  set removed 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(when|sdf_cond)\s*:} $line] && [llength $stack] >= 3} {
      lassign [lrange $stack end-2 end] cell pin timing
      if {[string match {cell ICG*} $cell] && $pin eq "pin GCLK" && [lindex $timing 0] eq "timing"} {
        incr removed
        continue
      }
    }
    set opens [regexp -all {\{} $line]
    if {$opens} {
      set group "?"
      if {[regexp {^\s*(\w+)\s*\((.*)\)\s*\{} $line -> kind name]} {
        set group [list $kind [string trim $name {" }]]
      }
      lappend stack $group
      for {set i 1} {$i < $opens} {incr i} {
        lappend stack "?"
      }
    }
    set closes [regexp -all {\}} $line]
    if {$closes} {
      set stack [lrange $stack 0 end-$closes]
    }
    puts $out $line
  }
  close $in
  close $out
  if {[llength $stack]} {
    error "unbalanced groups in $source"
  }
  file rename -force $target.tmp $target
  return $removed
}

proc run_session {} {
  set mode [env_required FLAT_TIMING_MODE]
  set corner [env_required FLAT_TIMING_CORNER]
  set platform [env FLAT_TIMING_PLATFORM /opt/orfs/flow/platforms/asap7]
  set sdc [env_required FLAT_TIMING_SDC]
  set engine_netlist [env_required FLAT_TIMING_ENGINE_NETLIST]
  set top_netlist [env_required FLAT_TIMING_TOP_NETLIST]
  set engines [env_required FLAT_TIMING_ENGINES]
  set paths [env FLAT_TIMING_PATHS 5]
  set no_spef [expr {[env FLAT_TIMING_NO_SPEF 0] eq "1"}]
  set ideal [expr {[env FLAT_TIMING_IDEAL_CLOCKS 0] eq "1"}]
  set late_derate [env FLAT_TIMING_LATE_DERATE]

  record mode $mode
  record corner $corner
  report_text "flat timing of slice_compounder, mode $mode, corner $corner"
  report_text "started [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S}]"
  report_text "sdc $sdc\nengine netlist $engine_netlist\ntop netlist $top_netlist"

  # every input file, before any is read
  set reference_sdc [string map [list MODE $mode CORNER $corner] [env_required FLAT_TIMING_REFERENCE_SDC]]
  report_text "reference pins from $reference_sdc"
  set inputs [list $sdc $reference_sdc $engine_netlist $top_netlist]
  if {$no_spef} {
    note "DEVELOPMENT RUN: no parasitics were read (FLAT_TIMING_NO_SPEF=1); wires count as zero and this is no timing result"
    fail "parasitics: skipped by the development switch"
    record no_spef 1
  } else {
    # CORNER in a path stands for the corner's name
    set engine_spef [string map [list CORNER $corner] [env_required FLAT_TIMING_ENGINE_SPEF]]
    set top_spef [string map [list CORNER $corner] [env_required FLAT_TIMING_TOP_SPEF]]
    lappend inputs $engine_spef $top_spef
    report_text "engine parasitics $engine_spef\ntop parasitics $top_spef"
  }
  if {$ideal} {
    note "DEVELOPMENT RUN: clocks stay ideal (FLAT_TIMING_IDEAL_CLOCKS=1), for a netlist without its clock tree; this is no timing result"
    fail "clocks: ideal by the development switch"
    record ideal_clocks 1
  }
  set missing 0
  foreach path $inputs {
    if {![file readable $path] || [file size $path] == 0} {
      fail "input: $path is missing or empty"
      incr missing
    }
  }
  if {$missing} {
    error "$missing input files are missing"
  }

  # libraries of the one corner, as the flow reads them; the SRAM has a
  # typical view only, which serves every corner. The kit's libraries hold
  # timing groups on output pins, which the reader reports at every cell.
  suppress_msg 1212
  set nldm $platform/lib/NLDM
  set mended_folder [env_required FLAT_TIMING_OUT]/lib/${mode}_$corner
  file mkdir $mended_folder
  set mended 0
  foreach vt {LVT SLVT RVT} {
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    set sequential asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set removed [mend_clock_gates $nldm/$sequential $mended_folder/$sequential]
    if {$removed == 0} {
      error "$sequential: no clock gate condition found to leave out"
    }
    incr mended $removed
    read_liberty $mended_folder/$sequential
  }
  record clock_gate_conditions_left_out $mended
  report_text "sequential libraries read from run-time copies in $mended_folder, with $mended conditions of clock gate output arcs left out"
  read_liberty $nldm/fakeram_256x64.lib
  phase libraries

  # netlists, linked with no black box, so that a cell without a view stops
  # the session
  read_verilog $engine_netlist
  read_verilog $top_netlist
  link_design -no_black_boxes slice_compounder
  phase link

  set found {}
  foreach instance [get_cells -quiet -filter "ref_name == slice_engine" *] {
    lappend found [get_full_name $instance]
  }
  set found [lsort $found]
  record engines $found
  if {$found ne [lsort $engines]} {
    fail "hierarchy: the top instantiates slice_engine as {$found}, not as {$engines}"
  }
  foreach instance $found {
    if {[llength [get_cells -quiet $instance/*]] == 0} {
      error "$instance holds no cell: the engine netlist did not define slice_engine"
    }
  }
  set leaf_cells [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]
  record leaf_cells $leaf_cells
  report_text "engine instances: $found\nleaf instances: $leaf_cells"

  # parasitics: the top's first, since each engine's nets that reach a port
  # join the top's network at that port, and a later top read would replace
  # them
  if {!$no_spef} {
    foreach {file design} [list $top_spef slice_compounder $engine_spef slice_engine] {
      set named [spef_design $file]
      if {$named ne $design} {
        fail "parasitics: $file is of design '$named', not $design"
        error "$file is the parasitics of design '$named', not of $design"
      }
    }
    read_parasitics top $top_spef
    foreach instance $found {
      read_parasitics $instance $engine_spef -path $instance
    }
    phase parasitics
  }

  # constraints, with the tree built: a run-time copy of the SDC counts the
  # port budgets from the reference pins of the top's sign-off
  set ::clock_tree_built [expr {$ideal ? 0 : 1}]
  set references [reference_pins $reference_sdc]
  dict for {clock pin} $references {
    if {[llength [get_pins -quiet $pin]] != 1} {
      error "reference pin $pin of $clock (from $reference_sdc) is not a pin of the flat netlist"
    }
    report_text "port budgets of $clock count from $pin (the top's sign-off)"
    record reference_pin_$clock $pin
  }
  set sdc_copy [env_required FLAT_TIMING_OUT]/${mode}_$corner.sdc
  set replaced [reference_sdc_copy $sdc $sdc_copy $references]
  record at_mean_arrival_replaced $replaced
  report_text "run-time copy $sdc_copy: $replaced calls of at_mean_arrival replaced by the reference pins"
  set text [captured [list read_sdc $sdc_copy]]
  report_text "read_sdc $sdc_copy\n$text"
  foreach {key pin} [array get ::clock_arrival::chosen] {
    fail "constraints: the SDC chose reference pin $key by the mean arrival of the flat netlist, not the one of the top's sign-off"
  }
  # what at_mean_arrival does once the tree is built
  if {!$ideal} {
    set_propagated_clock [all_clocks]
  }
  if {$late_derate ne ""} {
    set_timing_derate -late $late_derate -cell_delay
    note "late cell derate $late_derate set after the SDC (bad-input run)"
    record late_derate $late_derate
  }
  phase constraints

  # annotation: every driver with a load must carry parasitics. A driver whose
  # net has no load is listed and passes, since nothing is timed through it.
  if {!$no_spef} {
    set text [captured {report_parasitic_annotation -report_unannotated}]
    heading "parasitic annotation"
    report_text $text
    set lines [split $text \n]
    set unannotated -1
    set partial -1
    set state none
    set without_load {}
    set with_load {}
    set partial_drivers {}
    foreach line $lines {
      if {[regexp {^Found (\d+) unannotated drivers\.} $line -> unannotated]} {
        set state unannotated
      } elseif {[regexp {^Found (\d+) partially unannotated drivers\.} $line -> partial]} {
        set state partial
      } elseif {[string trim $line] eq ""} {
        continue
      } elseif {$state eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
        if {[load_count $driver] == 0} {
          lappend without_load $driver
        } else {
          lappend with_load $driver
        }
      } elseif {$state eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
        lappend partial_drivers $driver
      } elseif {$state eq "partial" && [regexp {^  (\S+)$} $line]} {
        continue
      } else {
        error "report_parasitic_annotation: unparsed line '$line'"
      }
    }
    if {$unannotated < 0 || $partial < 0} {
      error "report_parasitic_annotation: no count of unannotated drivers"
    }
    if {[llength $with_load] + [llength $without_load] != $unannotated || [llength $partial_drivers] != $partial} {
      error "report_parasitic_annotation: the listed drivers do not add up to its counts"
    }
    record unannotated_with_load [llength $with_load]
    record unannotated_without_load [llength $without_load]
    record partially_unannotated $partial
    report_text "unannotated drivers without a load (nothing timed): [llength $without_load]"
    foreach driver $without_load {
      report_text "  $driver"
    }
    if {[llength $with_load]} {
      fail "parasitics: [llength $with_load] drivers with loads have none, first [lindex $with_load 0]"
    }
    if {$partial} {
      fail "parasitics: $partial drivers reach some loads without parasitics, first [lindex $partial_drivers 0]"
    }
  }

  # constraint holes: a register without a clock, an endpoint without a
  # check and a combinational loop (which the timer would cut at an arc of
  # its own choice) each leave paths untimed, so each fails
  heading "constraint checks"
  set unclocked [setup_count -no_clock]
  set unconstrained [setup_count -unconstrained_endpoints]
  set loops [setup_count -loops]
  record unclocked_register_pins $unclocked
  record unconstrained_endpoints $unconstrained
  record combinational_loops $loops
  if {$unclocked} {
    fail "constraints: $unclocked register clock pins have no clock, so their paths are untimed"
  }
  if {$unconstrained} {
    fail "constraints: $unconstrained endpoints are unconstrained, so their paths are untimed"
  }
  if {$loops} {
    fail "constraints: $loops combinational loops"
  }
  phase checks

  # slack of every check type
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {![finite $setup] || ![finite $hold]} {
    error "no constrained path was found (worst setup $setup, hold $hold)"
  }
  set setup_tns [total_negative_slack -max]
  set hold_tns [total_negative_slack -min]
  set setup_failing [sta::endpoint_violation_count max]
  set hold_failing [sta::endpoint_violation_count min]
  record setup_wns [format %.1f $setup]
  record setup_tns [format %.1f $setup_tns]
  record setup_failing_endpoints $setup_failing
  record hold_wns [format %.1f $hold]
  record hold_tns [format %.1f $hold_tns]
  record hold_failing_endpoints $hold_failing
  if {$setup < 0} {
    fail "slack: setup slack [format %.1f $setup] ps, TNS [format %.1f $setup_tns] ps over $setup_failing endpoints"
  }
  if {$hold < 0} {
    fail "slack: hold slack [format %.1f $hold] ps, TNS [format %.1f $hold_tns] ps over $hold_failing endpoints"
  }
  phase slack

  # slew and capacitance limits are counted, not judged here: sign-off judges
  # them at each level. (Fanout is left out: neither the kit nor the SDC sets
  # a limit, and OpenSTA 3.1.0 crashes counting it here.)
  record max_slew_violations [sta::max_slew_violation_count]
  record max_capacitance_violations [sta::max_capacitance_violation_count]

  # worst paths of each group, then the worst through each engine's edge
  heading "worst setup paths, $paths per path group"
  report_text [captured [list report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
    -format full_clock -fields {slew cap fanout} -digits 1]]
  heading "worst hold paths, $paths per path group"
  report_text [captured [list report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
    -format full_clock -fields {slew cap fanout} -digits 1]]
  foreach instance $found {
    set edge [get_pins $instance/*]
    foreach {side check} {max setup min hold} {
      set ends [find_timing_paths -path_delay $side -through $edge -group_path_count 1]
      set slack ""
      foreach end $ends {
        set value [get_property $end slack]
        if {$slack eq "" || $value < $slack} {
          set slack $value
        }
      }
      if {$slack eq ""} {
        fail "hierarchy: no $check path crosses the edge of $instance"
        continue
      }
      record "${check}_wns_$instance" [format %.1f $slack]
      heading "worst $check path across the edge of $instance"
      sta::set_report_path_format full_clock
      report_text [captured [list sta::report_path_ends $ends]]
    }
  }
  phase paths
  # pulse width. OpenSTA reports no pulse-width check on a clock that a path
  # exception starts from, and the SDC bounds the clock crossings that way.
  # Pulse width does not depend on path exceptions, so those that start at a
  # clock are unset first; the paths above were reported with them.
  foreach from [all_clocks] {
    foreach flag {{} -setup -hold} {
      unset_path_exceptions {*}$flag -from $from
      foreach to [all_clocks] {
        unset_path_exceptions {*}$flag -from $from -to $to
      }
    }
  }
  set text [captured {report_check_types -min_pulse_width -digits 1}]
  heading "minimum pulse width (path exceptions from clocks unset)"
  report_text $text
  set pulse ""
  foreach line [split $text \n] {
    if {[regexp {^\S+ \((?:high|low)\)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+) \((?:MET|VIOLATED)\)} $line -> slack]} {
      set pulse $slack
    }
  }
  if {$pulse eq ""} {
    error "report_check_types -min_pulse_width: no slack found"
  }
  record pulse_width_wns $pulse
  if {$pulse < 0} {
    fail "slack: pulse width slack $pulse ps"
  }
  phase pulse_width
  record seconds_total [format %.1f [expr {([clock milliseconds] - $::start) / 1000.0}]]
  if {![catch {open /proc/self/status} stream]} {
    if {[regexp {VmHWM:\s+(\d+) kB} [read $stream] -> kb]} {
      record peak_memory_mb [expr {$kb / 1024}]
    }
    close $stream
  }
}

proc write_result {path status} {
  set stream [open $path.tmp w]
  puts $stream "status $status"
  foreach item $::result {
    puts $stream [join $item " "]
  }
  foreach reason $::failures {
    puts $stream "fail $reason"
  }
  foreach text $::notes {
    puts $stream "note $text"
  }
  close $stream
  file rename -force $path.tmp $path
}

# ---- summary of the sessions

proc read_result {path} {
  set result [dict create status missing fail {} note {}]
  if {![file exists $path]} {
    return $result
  }
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+) ?(.*)$} $line -> key value]} {
      continue
    }
    if {$key in {fail note}} {
      dict lappend result $key $value
    } else {
      dict set result $key $value
    }
  }
  close $stream
  return $result
}

proc run_summary {} {
  set out [env_required FLAT_TIMING_OUT]
  set sessions [env_required FLAT_TIMING_SESSIONS]
  set lines {}
  set failed 0
  set development 0
  lappend lines "flat timing of slice_compounder across its hierarchy, [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]"
  lappend lines "slack, TNS in ps; edge: worst path through an engine's pins (worst of the four); time: session seconds"
  lappend lines ""
  set format "%-6s %-6s %9s %11s %9s %11s %9s %9s %9s %7s %6s %7s  %s"
  lappend lines [format $format mode corner setup "setup TNS" hold "hold TNS" pulse "edge su" "edge ho" unannot time "MB" verdict]
  set failures {}
  set notes {}
  foreach session $sessions {
    set result [read_result $out/$session.result]
    lassign [split $session _] mode corner
    set edge_setup -
    set edge_hold -
    dict for {key value} $result {
      if {[regexp {^setup_wns_u_} $key] && ($edge_setup eq "-" || $value < $edge_setup)} {
        set edge_setup $value
      }
      if {[regexp {^hold_wns_u_} $key] && ($edge_hold eq "-" || $value < $edge_hold)} {
        set edge_hold $value
      }
    }
    set get {{key} {upvar 1 result result; expr {[dict exists $result $key] ? [dict get $result $key] : "-"}}}
    set status [dict get $result status]
    set session_failures [dict get $result fail]
    if {$status eq "missing"} {
      lappend session_failures "session: no result, so it crashed, timed out or was stopped (see $out/$session.log)"
    } elseif {$status ne "ok"} {
      lappend session_failures "session: $status (see $out/$session.log)"
    }
    set verdict [expr {[llength $session_failures] ? "FAIL" : "pass"}]
    if {[llength $session_failures]} {
      incr failed
    }
    if {[dict exists $result no_spef] || [dict exists $result ideal_clocks]} {
      incr development
    }
    set unannotated [apply $get unannotated_with_load]
    if {[dict exists $result no_spef]} {
      set unannotated "no SPEF"
    }
    lappend lines [format $format $mode $corner [apply $get setup_wns] [apply $get setup_tns] \
      [apply $get hold_wns] [apply $get hold_tns] [apply $get pulse_width_wns] $edge_setup $edge_hold \
      $unannotated [apply $get seconds_total] [apply $get peak_memory_mb] $verdict]
    foreach reason $session_failures {
      lappend failures "FAIL $mode $corner $reason"
    }
    foreach text [dict get $result note] {
      lappend notes "NOTE $mode $corner $text"
    }
  }
  lappend lines ""
  lappend lines {*}$notes {*}$failures
  if {$development} {
    lappend lines "DEVELOPMENT RUN: $development sessions skipped parasitics or kept clocks ideal; this is not a flat timing result"
  }
  if {$failed} {
    lappend lines "FLAT TIMING FAIL: $failed of [llength $sessions] sessions failed"
  } else {
    lappend lines "FLAT TIMING PASS: [llength $sessions] sessions"
  }
  set stream [open $out/summary.rpt w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
  return [expr {$failed ? 1 : 0}]
}

# ---- main

set step [env FLAT_TIMING_STEP session]
if {$step eq "summary"} {
  if {[catch {run_summary} status]} {
    puts "FLAT TIMING FAIL: summary: $status"
    exit 1
  }
  exit $status
}

set out [env_required FLAT_TIMING_OUT]
file mkdir $out
set name "[env_required FLAT_TIMING_MODE]_[env_required FLAT_TIMING_CORNER]"
set ::report_file $out/$name.rpt
set result_file $out/$name.result
file delete -force $::report_file $result_file
if {[catch {run_session} message]} {
  puts "ERROR $message"
  report_text "\nERROR $message\n$::errorInfo"
  write_result $result_file "error: $message"
  exit 1
}
write_result $result_file ok
heading "figures and failures"
foreach item $::result {
  puts [join $item " "]
  report_text [join $item " "]
}
foreach reason $::failures {
  report_text "FAIL $reason"
}
foreach text $::notes {
  report_text "NOTE $text"
}
exit [expr {[llength $::failures] ? 1 : 0}]
