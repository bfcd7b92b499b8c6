# A timing view of the finished block at the one corner that CORNERS names,
# in a session of its own, since with several corners loaded every view gets
# the slow corner's clock to output. It is written from the functional
# constraints without the port drivers, because write_timing_model would add
# a clock port's driving cell to every arc.
source $::env(FLOW_DIR)/load.tcl
set handle [open $::env(SDC_FUNC)]
set constraints [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set view_sdc $::env(BUILD_DIR)/6_view_$::env(CORNERS).sdc
set handle [open $view_sdc w]
puts $handle $constraints
close $handle

load_design 6_final.odb $view_sdc 1
read_spef $::env(BUILD_DIR)/6_final.spef
retime_ports [list read_spef $::env(BUILD_DIR)/6_final.spef]
set view $::env(BUILD_DIR)/6_final_$::env(CORNERS).lib
set model $view.nominal
set written $model
write_timing_model -library_name $::env(DESIGN)_$::env(CORNERS) -cell_name $::env(DESIGN) $model

# views-bad: another view stands in for the one just written, and the view
# goes elsewhere
if {[info exists ::env(VIEW_WRITTEN)] && $::env(VIEW_WRITTEN) ne ""} {
  set written $::env(VIEW_WRITTEN)
  set view $::env(VIEW_OUT)
}

if {![info exists ::env(VIEW_DERATES)] || $::env(VIEW_DERATES) ne "1"} {
  file rename -force $model $view
  puts "views: written as write_timing_model gives them"
  exit
}

# Setup and hold checks at the input pins carry the block's own OCV.
# write_timing_model leaves the derates out of its check arcs, and the level
# above derates only its own cells and wires, so its hold check against
# this view missed 5% of the block's clock insertion and input path (run FH1
# in runs/flat_hold.rst). Each check is timed here once with the derates and
# once without, from an input delay of 0 at every input, and the view gets
# the nominal value plus the difference. The nominal value must equal the
# one that write_timing_model wrote, or the view is not written.
set clock_period [expr {[get_property [get_clocks clk] period] * 1e-12}]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend inputs [get_full_name $port]
  }
}
unset_input_delay [get_ports *]
set_input_delay 0 -clock clk [get_ports $inputs]
set_clock_uncertainty 0 [get_clocks clk]

# hold and setup constraint of one input for a rising and a falling edge, in
# ps, or nothing where no check is reached. A path end lives until the next
# search, so each is read at once.
proc input_checks {port} {
  set checks {}
  foreach edge {rise fall} {
    set hold [lindex [find_timing_paths -path_delay min -${edge}_from [get_ports $port]] 0]
    if {$hold eq ""} {
      return {}
    }
    set hold_ps [expr {([$hold data_required_time] - [$hold data_arrival_time]) * 1e12}]
    set setup [lindex [find_timing_paths -path_delay max -${edge}_from [get_ports $port]] 0]
    set setup_ps [expr {([$setup data_arrival_time] - [$setup data_required_time] + $::clock_period) * 1e12}]
    lappend checks $hold_ps $setup_ps
  }
  return $checks
}

set derated [dict create]
foreach port $inputs {
  dict set derated $port [input_checks $port]
}
unset_timing_derate
set nominal [dict create]
foreach port $inputs {
  dict set nominal $port [input_checks $port]
}

# the written checks, pin by pin, replaced in the text
set handle [open $written]
set text [read $handle]
close $handle
set check_pattern {timing_type : TYPE;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);}
set largest 0.0
set corrected 0
foreach port $inputs {
  set checks [dict get $derated $port]
  if {![llength $checks]} {
    continue
  }
  set start [string first "pin(\"$port\") \{" $text]
  if {$start < 0} {
    error "views: $port has checks but no pin in [file tail $written]"
  }
  set end [string first "\n    \}" $text $start]
  set body [string range $text $start $end]
  foreach type {hold_rising setup_rising} offset {0 1} {
    if {![regexp -indices [string map [list TYPE $type] $check_pattern] $body whole rise_at fall_at]} {
      error "views: no scalar $type arc at $port"
    }
    foreach at [list $fall_at $rise_at] index [list [expr {2 + $offset}] $offset] {
      set written [string range $body {*}$at]
      set base [lindex [dict get $nominal $port] $index]
      set shift [expr {[lindex $checks $index] - $base}]
      if {abs($base - $written) > 0.5} {
        error "views: $type at $port is $written ps in the written view and [format %.3f $base] ps as timed here"
      }
      set largest [expr {max($largest, abs($shift))}]
      set body [string replace $body {*}$at [format %.5f [expr {$written + $shift}]]]
      incr corrected
    }
  }
  set text [string replace $text $start $end $body]
}
if {!$corrected} {
  error "views: no input check was corrected"
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle
file delete $model
puts "views: $corrected input checks of [llength $inputs] inputs carry the derates, largest change [format %.1f $largest] ps"
