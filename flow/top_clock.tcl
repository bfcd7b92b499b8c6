# The top's clock distribution (doc/plan.rst, Clock trees), sourced by
# flow/cts.tcl at the top level.
#
# clk: a buffered trunk from the clk pin on the south edge to the four
# engines' clock pins, balanced by construction. The engines' clock pins lie
# 157 um apart in a row just below the engines, so the trunk is a
# one-dimensional H-tree along the band at that height: a spine buffer at the
# midpoint of the outer two pins, a branch buffer midway between each pair
# of neighbouring pins (157 um from the spine, with a repeater halfway) and a
# tap buffer under each engine's pin (78.5 um from its branch), so every
# engine pin sees the same wire and the same buffers. The top's own sinks
# (registers, clock gates, SRAMs and spare flops) are split by x into one
# region an engine, cut at the middle of the channels, and each region's
# sinks hang on a leaf tap buffer at their centroid; the port registers on
# clk get a leaf tap of their own at each end. Each leaf tap is fed by a
# buffer beside its engine's tap on the same branch, so that the engine
# taps drive their pins alone. The tree builder then builds only below the
# leaf taps and the clock gates (clock_tree_synthesis -clk_nets), and long
# leaf nets of its tree are cut into short ones (split_leaves).
#
# Balance: an engine's registers see its clock pin's arrival plus the
# engine's own insertion delay (the midpoint of its view's min and max clock
# tree paths, 340 ps at SS), while the top's registers see their leaf tree.
# After the tree is built, each region's leaf tap gets delay buffers ahead
# of it until the mean arrival at its registers reaches its engine's pin
# arrival plus that insertion delay (the port leaves: the mean of the four
# engines' targets), so registers on either side of an engine's ports are
# clocked together, and the engines' pins stay as early as the trunk
# allows.
#
# apb_clk: the spare groups' apb_clk flops stand across the whole band, far
# from the APB block at the west end. They stay sinks of the apb_clk tree,
# and the tree builder's sink clusters are held to a diameter within which a
# leaf buffer's wire keeps the clock slew limit, and split_leaves cuts the
# leaf nets that still run long, so that each far flop gets a buffer near
# it instead of a long leaf wire.

namespace eval top_clock {
  # leaf nets wider than leaf_limit um are cut into parts of leaf_part um
  # (split_leaves)
  variable leaf_limit 45
  variable leaf_part 25
  variable split_count 0
  variable trunk_cells {}
  variable regions {}
  variable port_registers {}
  variable port_leaf_of {}
}

proc top_clock::um {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc top_clock::xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# a buffer of MASTER named NAME centred at (x, y) um, its input on IN_NET;
# returns its output net, named NAME too. Trunk buffers become dont_touch
# once their supplies are connected (build), so that repair leaves them; a
# leaf tap stays free, since the balance puts delay buffers ahead of it.
proc top_clock::add_buffer {name master_name x y in_net {keep 1}} {
  variable trunk_cells
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "top_clock: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[um $x] - [$master getWidth] / 2}] [expr {[um $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  set out [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $out
  if {$keep} {
    lappend trunk_cells $inst
  }
  return $out
}

# builds the trunks and moves the sinks onto the leaf taps; returns the
# arguments that the tree builder takes
proc top_clock::build {} {
  variable regions
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set buffer $::env(CTS_ROOT_BUF)

  set clk_net [[$block findBTerm clk] getNet]
  set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / $dbu}]
  set clk_y [expr {[$core yMin] / double($dbu)}]

  # the engines' clock pins, west to east
  set engines {}
  foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
      lassign [xy $iterm] x y
      lappend engines [list $x $y $iterm $inst]
    }
  }
  set engines [lsort -real -index 0 $engines]
  if {[llength $engines] != 4} {
    error "top_clock: expected 4 engine clock pins on clk, found [llength $engines]"
  }
  set pins [lmap engine $engines {lindex $engine 0}]
  lassign $pins p0 p1 p2 p3
  # the trunk runs 4 um below the pins, clear of the engines' 2 um halo
  set pin_y [lindex $engines 0 1]
  set trunk_y [expr {$pin_y - 4.0}]

  # regions: cut at the middle of each channel between engines
  set cuts {}
  for {set i 0} {$i < 3} {incr i} {
    set right [[[lindex $engines $i 3] getBBox] xMax]
    set left [[[lindex $engines [expr {$i + 1}] 3] getBBox] xMin]
    lappend cuts [expr {($right + $left) / 2.0 / $dbu}]
  }

  # the port registers (the first registers behind the ports that
  # PORT_REGISTER_PORTS names, and the last ones ahead of them) that hang on
  # clk itself: their ports' budgets count from the registers' mean
  # arrival, so they get leaf taps of their own, balanced to that mean
  variable port_registers
  set port_registers [dict create]
  foreach port [get_ports -quiet $::env(PORT_REGISTER_PORTS)] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -flat -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -flat -only_cells]
    }
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
        dict set port_registers [$inst getName] 1
      }
    }
  }
  set port_sinks {{} {}}
  set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]

  # the top's sinks on clk, each region's apart
  set sinks {{} {} {} {}}
  foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} continue
    lassign [xy $iterm] x y
    if {[dict exists $port_registers [$inst getName]]} {
      set side [expr {$x < $die_middle ? 0 : 1}]
      lset port_sinks $side [concat [lindex $port_sinks $side] [list [list $x $y $iterm]]]
      continue
    }
    set region 0
    foreach cut $cuts {
      if {$x > $cut} {
        incr region
      }
    }
    lset sinks $region [concat [lindex $sinks $region] [list [list $x $y $iterm]]]
  }

  # trunk: root at the pin, the spine at the middle of the outer pins (about
  # 120 um away), repeaters halfway to the branch buffers, branch buffers
  # between pin pairs and a tap buffer under each pin: five buffers from
  # the pin to each engine, 120 um of wire to the spine and 80 um a stage
  # after it (doc/plan.rst, Clock trees)
  set spine_x [expr {($p0 + $p3) / 2.0}]
  set net [add_buffer clk_trunk_root $buffer $clk_x [expr {$clk_y + 2.0}] $clk_net]
  set spine [add_buffer clk_trunk_spine $buffer $spine_x $trunk_y $net]
  set west_x [expr {($p0 + $p1) / 2.0}]
  set east_x [expr {($p2 + $p3) / 2.0}]
  set net [add_buffer clk_trunk_west_mid $buffer [expr {($spine_x + $west_x) / 2.0}] $trunk_y $spine]
  set west [add_buffer clk_trunk_west $buffer $west_x $trunk_y $net]
  set net [add_buffer clk_trunk_east_mid $buffer [expr {($spine_x + $east_x) / 2.0}] $trunk_y $spine]
  set east [add_buffer clk_trunk_east $buffer $east_x $trunk_y $net]

  set leaf_nets {}
  set regions {}
  foreach engine $engines index {0 1 2 3} branch [list $west $west $east $east] {
    lassign $engine x y iterm inst
    set tap [add_buffer clk_trunk_tap$index $buffer $x $trunk_y $branch]
    $iterm disconnect
    $iterm connect $tap
    # the region's leaf tap at the centroid of its sinks, within the band
    set region_sinks [lindex $sinks $index]
    if {[llength $region_sinks] == 0} {
      error "top_clock: no sink of clk in region $index"
    }
    set sx 0.0
    set sy 0.0
    foreach sink $region_sinks {
      set sx [expr {$sx + [lindex $sink 0]}]
      set sy [expr {$sy + [lindex $sink 1]}]
    }
    set cx [expr {$sx / [llength $region_sinks]}]
    set cy [expr {min($sy / [llength $region_sinks], $trunk_y)}]
    # the leaf is fed by a buffer of its own beside the engine's tap, on the
    # same branch, so that every engine tap drives its pin alone and the
    # four pins keep one load
    set feed [add_buffer clk_feed$index $buffer $x [expr {$trunk_y - 1.0}] $branch 0]
    set leaf [add_buffer clk_leaf$index $buffer $cx $cy $feed 0]
    foreach sink $region_sinks {
      set sink_iterm [lindex $sink 2]
      $sink_iterm disconnect
      $sink_iterm connect $leaf
    }
    lappend leaf_nets [$leaf getName]
    lappend regions [list $index [$inst getName] clk_leaf$index [llength $region_sinks]]
    puts "top_clock: region $index, engine [$inst getName] pin at ([format %.1f $x], [format %.1f $y]) um, [llength $region_sinks] sinks on clk_leaf$index at ([format %.1f $cx], [format %.1f $cy]) um"
  }

  # the port registers' leaf taps, fed from the outer engines' taps
  foreach side {0 1} name {clk_port_west clk_port_east} tap_index {0 3} branch [list $west $east] {
    set side_sinks [lindex $port_sinks $side]
    if {[llength $side_sinks] == 0} continue
    set sx 0.0
    set sy 0.0
    foreach sink $side_sinks {
      set sx [expr {$sx + [lindex $sink 0]}]
      set sy [expr {$sy + [lindex $sink 1]}]
    }
    set cx [expr {$sx / [llength $side_sinks]}]
    set cy [expr {$sy / [llength $side_sinks]}]
    lassign [lindex $engines $tap_index] tx
    set feed [add_buffer ${name}_feed $buffer $tx [expr {$trunk_y - 1.0}] $branch 0]
    set leaf [add_buffer $name $buffer $cx $cy $feed 0]
    foreach sink $side_sinks {
      set sink_iterm [lindex $sink 2]
      $sink_iterm disconnect
      $sink_iterm connect $leaf
      dict set ::top_clock::port_leaf_of [[$sink_iterm getInst] getName] [expr {4 + $side}]
    }
    lappend leaf_nets [$leaf getName]
    lappend regions [list [expr {4 + $side}] [[lindex $engines $tap_index 3] getName] $name [llength $side_sinks]]
    puts "top_clock: [llength $side_sinks] port registers on $name at ([format %.1f $cx], [format %.1f $cy]) um"
  }

  # the trunk's nets at twice the spacing. Twice the width as well put the
  # engine pins 4.8 ps apart instead of 14.8 (runs T11, T12), but every
  # routing layer of the kit is rect-only, so the wide wires' joins to
  # default-width vias and pins left rect-only markers that the detailed
  # router worked on one thread for hours (run T14)
  create_ndr -name top_trunk_ndr -spacing *2
  foreach inst $::top_clock::trunk_cells {
    assign_ndr -ndr top_trunk_ndr -net [[[$inst findITerm Y] getNet] getName]
  }

  # supplies first, since global_connect skips dont_touch cells
  global_connect
  foreach inst $::top_clock::trunk_cells {
    $inst setDoNotTouch 1
  }

  # nets behind the clock gates get trees only when listed
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm GCLK] getNet]
    if {$out ne "NULL"} {
      lappend gated [$out getName]
    }
  }
  set apb [[[$block findBTerm apb_clk] getNet] getName]
  puts "top_clock: trunk of [llength $::top_clock::trunk_cells] buffers; trees below [llength $leaf_nets] leaf taps, [llength $gated] clock gates and $apb"
  # a sink cluster at most 40 um across: its leaf wire stays under the
  # 60 ps clock slew at TT (doc/plan.rst, Clock trees)
  # the tree builder splits the list at spaces and finds each net by its
  # database name, escaped brackets included
  return [list -clk_nets [join [concat $leaf_nets $gated [list $apb]] " "] -sink_clustering_max_diameter 40]
}

# the mean arrival of clk at SS over the top's registers of each region
# and of each port leaf, in the order of the regions list
proc top_clock::region_means {} {
  variable regions
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  # the region cuts again, at the channels between the engines
  set engines {}
  foreach region [lrange $regions 0 3] {
    lappend engines [$block findInst [lindex $region 1]]
  }
  set cuts {}
  for {set i 0} {$i < 3} {incr i} {
    lappend cuts [expr {([[[lindex $engines $i] getBBox] xMax] + [[[lindex $engines [expr {$i + 1}]] getBBox] xMin]) / 2.0 / $dbu}]
  }
  set count [llength $regions]
  set sums [lrepeat $count 0.0]
  set counts [lrepeat $count 0]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set inst [$iterm getInst]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk SS]} continue
    set x [expr {[[$inst getBBox] xMin] / double($dbu)}]
    # a port register on its own leaf, any other register by its region
    set slot -1
    if {[dict exists $::top_clock::port_leaf_of [$inst getName]]} {
      set slot [dict get $::top_clock::port_leaf_of [$inst getName]]
    }
    if {$slot < 0 || $slot >= $count} {
      set slot 0
      foreach cut $cuts {
        if {$x > $cut} {
          incr slot
        }
      }
    }
    lset sums $slot [expr {[lindex $sums $slot] + [sta::time_sta_ui [dict get $arrivals clk SS]]}]
    lset counts $slot [expr {[lindex $counts $slot] + 1}]
  }
  return [lmap sum $sums n $counts {expr {$n ? $sum / $n : 0.0}}]
}

proc top_clock::span {items} {
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  return [expr {([lindex $xs end] - [lindex $xs 0]) + ([lindex $ys end] - [lindex $ys 0])}]
}

# {pin x y} items cut at the median of the longer side of their box until
# each part spans at most limit (database units) or holds one item
proc top_clock::cut {items limit} {
  if {[llength $items] < 2 || [span $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cut [lrange $sorted 0 [expr {$half - 1}]] $limit] [cut [lrange $sorted $half end] $limit]]
}

# Leaf nets of the built tree whose registers and driver spread wider than
# LIMIT um (half perimeter) are split: their registers are cut at the median
# of the longer side of their box until each part spans no more than PART
# um, and each part gets a BUFx4 at its centre. The tree builder's H-tree
# stops at 15 sinks a branch, so in the sparse parts of the band (the middle
# regions, the spare groups' apb_clk flops) a leaf wire ran up to 175 um and
# its clock slew at TT reached 209 ps on the global-route estimate (run T7).
# A BUFx12 driving L um of M5 (19.3 ohm and 0.172 fF a um in the kit's
# setRC) has a slew of about 0.9 r c L^2 from the wire alone, 30 ps at
# 100 um; with a 60 um limit the global-route estimate still read 62 ps at
# TT on a gated leaf of 8 flops (run T10), so a leaf spans at most 45 um,
# cut into parts of 25 um. SRAMs and engines are left out: their clock
# pins are timed against their own inputs.
proc top_clock::split_leaves {limit part} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # the registers' clock pins by the net that drives them
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    lassign [xy $iterm] x y
    dict lappend leaves [$net getName] [list $pin [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]
  }
  variable split_count
  set split 0
  set added 0
  dict for {name sinks} $leaves {
    # the driver counts, so that a lone register far from its buffer gets
    # a buffer of its own
    set db_net [$block findNet $name]
    lassign [xy [$db_net getFirstOutput]] dx dy
    set driver [list {} [expr {int($dx * $dbu)}] [expr {int($dy * $dbu)}]]
    if {[span [concat $sinks [list $driver]]] <= $limit * $dbu} continue
    incr split
    set net [get_nets -of_objects [lindex $sinks 0 0]]
    foreach group [cut $sinks [expr {$part * $dbu}]] {
      set sx 0.0
      set sy 0.0
      foreach sink $group {
        set sx [expr {$sx + [lindex $sink 1]}]
        set sy [expr {$sy + [lindex $sink 2]}]
      }
      set cx [expr {$sx / [llength $group] / $dbu}]
      set cy [expr {$sy / [llength $group] / $dbu}]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins [lmap sink $group {lindex $sink 0}] \
        -location [list $cx $cy] -buffer_name clk_split_$split_count -net_name clk_split_$split_count
      incr split_count
      incr added
    }
  }
  puts "top_clock: $split leaf nets wider than $limit um split into $added parts of at most $part um"
  estimate_parasitics -placement
}

# delay buffers ahead of each leaf tap until its registers' mean arrival
# reaches the engine pin's arrival plus the engine's mean insertion delay.
# A delay buffer also sharpens the leaf tap's input, so the means are
# measured again after each round rather than summed from the buffers.
proc top_clock::balance {} {
  variable regions
  set block [ord::get_db_block]
  split_leaves $::top_clock::leaf_limit $::top_clock::leaf_part
  set targets {}
  set before [region_means]
  foreach region [lrange $regions 0 3] {
    lassign $region index engine leaf count
    set inst [$block findInst $engine]
    lappend targets [expr {[pin_arrival $engine/clk SS] + [view_insertion [[$inst getMaster] getName] SS]}]
  }
  # the port leaves at the mean of the engines' targets, where the
  # registers' mean arrival will stand
  set mean_target [expr {[tcl::mathop::+ {*}$targets] / 4.0}]
  foreach region [lrange $regions 4 end] {
    lappend targets $mean_target
  }
  set added [lrepeat [llength $regions] 0]
  set means $before
  for {set round 0} {$round < 40} {incr round} {
    set inserted 0
    foreach region $regions mean $means target $targets {
      lassign $region index engine leaf count
      # a BUFx4 adds 25 to 40 ps at SS: stop within half a step of the target
      if {$mean >= $target - 15} continue
      # halfway between the leaf tap and what drives it now, so that each
      # delay buffer also halves the wire ahead of the tap
      set leaf_iterm [[$block findInst $leaf] findITerm A]
      lassign [xy $leaf_iterm] x y
      lassign [xy [[$leaf_iterm getNet] getFirstOutput]] dx dy
      set count [lindex $added $index]
      set net [get_nets -of_objects [get_pins $leaf/A]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins [get_pins $leaf/A] \
        -location [list [expr {($x + $dx) / 2.0}] [expr {($y + $dy) / 2.0}]] -buffer_name ${leaf}_delay_$count -net_name ${leaf}_delay_$count
      lset added $index [expr {$count + 1}]
      incr inserted
    }
    if {!$inserted} break
    estimate_parasitics -placement
    set means [region_means]
  }
  foreach region $regions target $targets mean $means first $before count $added {
    lassign $region index engine leaf
    puts "top_clock: region $index: $engine/clk at [format %.1f [pin_arrival $engine/clk SS]] ps, registers' mean [format %.1f $first] ps, target [format %.1f $target] ps; $count delay buffers, mean now [format %.1f $mean] ps (SS)"
  }
}

# The registers that sign-off holds to the port-skew limit on clk: the
# first registers behind every input and the last ones ahead of every
# output, scan chain heads and tails included, but not those reached only
# from the clocks, through asynchronous resets or from the scan controls,
# which the functional mode holds by case analysis. Returns their clock
# pins. On RL2's tree this gave the 254 registers that sign-off judged.
proc top_clock::signoff_port_registers {} {
  set held [list clk apb_clk scan_en scan_mode]
  set cells {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lsearch -exact $held $name] >= 0} continue
    # the supply ports (the timer crashes tracing from them)
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      # data endpoints only: a reset synchroniser's asynchronous pins
      # have recovery and removal checks, not a port budget
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[get_property $pin lib_pin_name] ni {SETN RESETN}} {
          lappend cells [$pin instance]
        }
      }
    } elseif {$direction eq "output"} {
      lappend cells {*}[get_fanin -to $port -startpoints_only -flat -only_cells]
    }
  }
  set names [dict create]
  foreach cell $cells {
    dict set names [get_full_name $cell] 1
  }
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    if {[dict exists $names [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Sign-off holds each of those registers within 5% of the period of the
# mean clock arrival over all registers (signoff help timing: clocks). The
# port leaves carry only the registers of PORT_REGISTER_PORTS; the others
# stand in their region's tree or behind a clock gate, whose own spread can
# leave one far from the mean: in make signoff RL2, u_merge.read_pointer_q[0]
# (the head of scan chain 37) stood 53.3 ps before the mean at SS against
# 47.15 ps, and this stage's estimate had it 44.4 ps early. So each such
# register more than 30 ps before the mean at SS (this stage's
# estimate reads about 1.2 times sign-off's extraction on these trees, RL2)
# gets a delay buffer ahead of its clock pin, one for the early registers of
# each clock net, and each one more than 30 ps after it moves one
# level up its tree, until none is that far off. A late register behind a
# clock gate cannot move, and is listed.
namespace eval top_clock {
  variable port_trim 30.0
}
proc top_clock::trim_port_registers {} {
  variable port_trim
  set block [ord::get_db_block]
  set added 0
  set lifted 0
  for {set round 0} {$round < 4} {incr round} {
    # found again each round: a removed buffer leaves the timer's pins stale
    set pins [signoff_port_registers]
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival clk SS]
    set early [dict create]
    set late {}
    set worst_early 0.0
    set worst_late 0.0
    set late_name ""
    set early_name ""
    foreach pin $pins {
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $arrivals clk SS]} continue
      set offset [expr {[sta::time_sta_ui [dict get $arrivals clk SS]] - $mean}]
      if {$offset < $worst_early} {
        set worst_early $offset
        set early_name [get_full_name $pin]
      }
      if {$offset > $worst_late} {
        set worst_late $offset
        set late_name [get_full_name $pin]
      }
      if {$offset < -$port_trim} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
      } elseif {$offset > $port_trim} {
        lappend late $pin
      }
    }
    puts "top_clock: [llength $pins] port registers on clk, mean arrival [format %.1f $mean] ps at SS; earliest $early_name [format %+.1f $worst_early] ps, latest $late_name [format %+.1f $worst_late] ps"
    # a late register moves up one level of its tree, onto the net ahead
    # of the buffer that drives it, unless a clock gate or a trunk buffer
    # drives it; a buffer whose loads are all late is removed
    set moved 0
    set by_buffer [dict create]
    foreach pin $late {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]} {
        puts "top_clock: [get_full_name $pin] is late behind [$buffer getName] ([[$buffer getMaster] getName]), which it cannot pass"
        continue
      }
      dict lappend by_buffer [$buffer getName] $pin
    }
    dict for {name pins} $by_buffer {
      set buffer [$block findInst $name]
      set lower [get_nets -of_objects [get_pins $name/Y]]
      set upper [get_nets -of_objects [get_pins $name/A]]
      set loads [llength [get_pins -quiet -of_objects $lower -filter "direction == input"]]
      if {$loads == [llength $pins]} {
        # one name, never an empty list: remove_buffers with none strips
        # every buffer
        if {$name eq "" || $buffer eq "NULL"} {
          error "top_clock: no buffer to remove"
        }
        # the estimate made whole first: after a pin edit, remove_buffers
        # stops on EST-0104 (inconsistent parasitics state)
        estimate_parasitics -placement
        remove_buffers [list $name]
        puts "top_clock: $name removed, so that its [llength $pins] late port registers hang on [get_full_name $upper]"
      } else {
        # through the timer's own edits, so that the parasitics follow
        foreach pin $pins {
          disconnect_pin $lower $pin
          connect_pin $upper $pin
          puts "top_clock: [get_full_name $pin] moved from [get_full_name $lower] onto [get_full_name $upper]"
        }
      }
      incr moved [llength $pins]
      incr lifted [llength $pins]
    }
    if {![dict size $early] && !$moved} break
    dict for {net loads} $early {
      lassign [xy [sta::sta_to_db_pin [lindex $loads 0]]] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net] -load_pins $loads \
        -location [list $x [expr {$y + 1.0}]] -buffer_name clk_port_trim_$added -net_name clk_port_trim_$added
      puts "top_clock: [llength $loads] port registers on $net delayed by clk_port_trim_$added"
      incr added
    }
    estimate_parasitics -placement
  }
  if {$worst_early < -$port_trim} {
    puts "top_clock: warning: a port register still [format %.1f $worst_early] ps early after $added delay buffers"
  }
  if {$worst_late > $port_trim} {
    puts "top_clock: warning: port register $late_name [format %+.1f $worst_late] ps late at SS after $lifted moves"
  }
  return [list $added $lifted]
}
