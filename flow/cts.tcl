# Clock tree. The tree builder puts the SRAMs' clock pins, with the clock
# gates and hardened blocks, on a macro tree that it balances apart from the
# registers. Hanging the SRAMs on the register tree's leaves instead was
# tried in the engine: it clocked them later than the registers that launch
# their inputs, and hold repair then needed 15,677 buffers against 9,967
# with the macro tree. Clock wires
# are estimated on M5, and the SDC is read again once the tree stands, so
# that the port budgets follow the registers' mean clock arrival. Setup and
# hold are then repaired with the scan controls free, so that shift paths
# get hold repair too.
source $::env(FLOW_DIR)/load.tcl
load_design 3_place.odb $::env(SDC_FUNC)
free_scan_controls
set block [ord::get_db_block]

# each clock gate beside its registers, cloned where they spread
source $::env(FLOW_DIR)/clock_gates.tcl

set_wire_rc -clock -layer M5
estimate_parasitics -placement
# the top level only: its own trunk to the engines' clock pins and leaf taps
# for its own sinks (flow/top_clock.tcl); the tree builder then builds below
# the taps alone
set top_cts_args {}
if {$::env(DESIGN) eq "slice_compounder"} {
  source $::env(FLOW_DIR)/top_clock.tcl
  set top_cts_args [top_clock::build]
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUFS) \
  -sink_clustering_enable -repair_clock_nets {*}$top_cts_args

# the constraints again, now with propagated clocks and port budgets from
# the tree
set ::clock_tree_built 1
estimate_parasitics -placement
retime_ports {estimate_parasitics -placement}

# scan chains in the tree's order, before hold repair sees their paths
source $::env(FLOW_DIR)/scan_reorder.tcl

# the engine only: each branch brought to the free registers' mean
# (flow/clock_balance.tcl); the top balances its regions on its own trunk
if {$::env(DESIGN) ne "slice_compounder"} {
  source $::env(FLOW_DIR)/clock_balance.tcl
}

# with SRAM_CLOCK = 1, each SRAM clocked ahead of the registers that launch
# its inputs (flow/sram_clock.tcl), once the branches are balanced
if {[info exists ::env(SRAM_CLOCK)] && $::env(SRAM_CLOCK) eq "1"} {
  source $::env(FLOW_DIR)/sram_clock.tcl
}

# the engine only: the port budgets again, from the balanced registers' mean
if {$::env(DESIGN) ne "slice_compounder"} {
  retime_ports {estimate_parasitics -placement}
}
estimate_parasitics -placement

# the engine only: wide critical nets split by their loads before repair
if {$::env(DESIGN) ne "slice_compounder"} {
  source $::env(FLOW_DIR)/fanout_tree.tcl
}

# the clock arrival at a pin at one corner, in ps
proc pin_arrival {pin corner {clock clk}} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
  if {![dict exists $arrivals $clock $corner]} {
    error "cts: no arrival of $clock at $pin"
  }
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

# hardened blocks (the engines at the top): the tree builder balances the
# top's registers to a block's clock pin plus the block's longest insertion
# delay, which leaves them later than the block's registers on average. Each
# block's clock pin therefore gets a chain of buffers after the tree, until
# the pin's arrival plus the block's mean insertion delay (the midpoint of its
# view's min and max clock tree paths) reaches the mean arrival at the top's
# registers, at SS. The same buffers scale with the tree at FF.
proc view_insertion {cell corner} {
  foreach lib [split $::env(EXTRA_LIBS)] {
    set file [string map [list CORNER $corner] $lib]
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[string first "cell (\"$cell\")" $text] < 0 && [string first "cell ($cell)" $text] < 0} continue
    if {[regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> low] &&
        [regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> high]} {
      return [expr {($low + $high) / 2.0}]
    }
    error "cts: no clock tree paths in the view $file"
  }
  error "cts: no view of $cell at $corner"
}
# the top level only: each region's leaf tap delayed until its registers
# meet their engine's registers (flow/top_clock.tcl)
if {$::env(DESIGN) eq "slice_compounder"} {
  top_clock::balance
}
set balanced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
  set pin [$inst getName]/clk
  set target [expr {[mean_clock_arrival clk SS] - [view_insertion [$master getName] SS]}]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  while {[pin_arrival $pin SS] < $target - 10 && $count < 40} {
    set net [get_nets -of_objects [get_pins $pin]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 2.0}]] \
      -buffer_name [$inst getName]_clock_delay_$count -net_name [$inst getName]_clock_delay_$count
    estimate_parasitics -placement
    incr count
  }
  puts "cts: [$inst getName] clock pin at [format %.1f [pin_arrival $pin SS]] ps after $count buffers, target [format %.1f $target] ps at SS"
  incr balanced
}
report_clock_skew -digits 1

# the top level only: repeaters on long wires at the spacing derived in
# flow/top_trunk.tcl
if {$::env(DESIGN) eq "slice_compounder"} {
  source $::env(FLOW_DIR)/top_trunk.tcl
  # and every register that sign-off holds to the port-skew limit brought
  # near the mean arrival (flow/top_clock.tcl)
  top_clock::trim_port_registers
}
# the port budgets from the tree as it now stands, before repair
retime_ports {estimate_parasitics -placement}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_connect
# the tree builder places the SRAMs' delay buffers at their clock pins,
# inside an SRAM group, which has no rows; the nearest rows can lie more
# than the default 100 rows away (half a group's 86 um height)
detailed_placement -max_displacement {500 400}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
retime_ports {estimate_parasitics -placement}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(BUILD_DIR)/4_cts.odb
source $::env(FLOW_DIR)/hold_buffers.tcl
source $::env(FLOW_DIR)/clock_report.tcl
hold_buffer_report "after the tree"
clock_report $::env(BUILD_DIR)/reports/4_cts_clock.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $::env(BUILD_DIR)/reports/4_cts_hold.rpt
