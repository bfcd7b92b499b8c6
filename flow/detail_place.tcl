source $::env(FLOW_DIR)/load.tcl
load_design 3_1_global_place.odb $::env(SDC_FUNC)
free_scan_controls

# port registers: the cone between each named port and its first registers
# is moved beside the port's pin and legalized there, because the port
# budgets leave 300 to 500 ps inside the block and the placer pulls these
# cells toward their other loads
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port [get_ports -quiet $::env(PORT_REGISTER_PORTS)] {
  set pin_box [[$block findBTerm [get_full_name $port]] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  if {[get_property $port direction] eq "input"} {
    set cone [get_fanout -from $port -flat -only_cells]
  } else {
    set cone [get_fanin -to $port -flat -only_cells]
  }
  foreach cell $cone {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    # tie cells that hold pins of the cone go along with it
    set moved [list $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        lappend moved [$driver getInst]
      }
    }
    foreach item $moved {
      set master [$item getMaster]
      $item setLocation [expr {min($x, [$core xMax] - [$master getWidth])}] [expr {min($y, [$core yMax] - [$master getHeight])}]
    }
  }
}
detailed_placement
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design

# setup repair with ideal clocks; the tree and its repair come later
repair_timing -setup

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(BUILD_DIR)/3_place.odb
