source $::env(FLOW_DIR)/load.tcl
read_db $::env(BUILD_DIR)/3_1_global_place.odb
set failures {}

# every constraint must match: the sdc may not warn while it is read
utl::redirectStringBegin
set read_failed [catch {read_sdc $::env(SDC_FUNC)} message]
set sdc_log [utl::redirectStringEnd]
if {$read_failed} {
  lappend failures "sdc: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "sdc: $line"
  }
}

# every endpoint constrained
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops
set setup_log [utl::redirectStringEnd]
foreach line [split [string trim $setup_log] "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

# macros placed, fixed, inside the core and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# every supply pin on its net, and both nets one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  utl::redirectStringBegin
  set grid_failed [catch {check_power_grid -net $net -floorplanning} message]
  set grid_log [utl::redirectStringEnd]
  if {$grid_failed} {
    lappend failures "grid $net: $message"
  }
  foreach line [split $grid_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend failures "grid $net: $line"
    }
  }
}

set handle [open $::env(BUILD_DIR)/reports/ci_checks.rpt w]
puts $handle "macros checked: [llength $macros]"
foreach failure $failures {
  puts $handle "FAIL $failure"
}
close $handle
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "[llength $failures] failures"
  exit 1
}
puts "landing checks passed"
