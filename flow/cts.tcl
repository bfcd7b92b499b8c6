# Clock tree. The SRAMs' clock pins leave the clock net before the tree is
# built, because the tree builder would otherwise give them a macro tree of
# their own, clocked apart from the registers around them; afterwards each
# hangs on the leaf buffer of the register tree nearest its pin. Clock wires
# are estimated on M5, and the SDC is read again once the tree stands, so
# that the port budgets follow the registers' mean clock arrival. Setup and
# hold are then repaired with the scan controls free, so that shift paths
# get hold repair too.
source $::env(FLOW_DIR)/load.tcl
load_design 3_place.odb $::env(SDC_FUNC)
free_scan_controls
set block [ord::get_db_block]

set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  lappend sram_pins $iterm
  $iterm disconnect
}

set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUFS) \
  -sink_clustering_enable -repair_clock_nets

# each SRAM on the nearest leaf net, that is a tree buffer's output that
# clocks registers
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set sink [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$sink getName]]} {
      lassign [$inst getLocation] x y
      lappend leaves [list $net $x $y]
      break
    }
  }
}
if {[llength $sram_pins] > 0 && [llength $leaves] == 0} {
  error "cts: no leaf buffer found for the srams"
}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_d 1e18
  foreach leaf $leaves {
    set d [expr {hypot([lindex $leaf 1] - $x, [lindex $leaf 2] - $y)}]
    if {$d < $best_d} {
      set best_d $d
      set best [lindex $leaf 0]
    }
  }
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName] clocked from [$best getName], [format %.1f [expr {$best_d / [$block getDbUnitsPerMicron]}]] um away"
}

# the constraints again, now with propagated clocks and port budgets from
# the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
free_scan_controls
estimate_parasitics -placement
report_clock_skew -digits 1

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(BUILD_DIR)/4_cts.odb
