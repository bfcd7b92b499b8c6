# Scan chains in clock tree order, sourced in the clock tree stage once the
# tree is built. Stitching after global placement (scan_stitch.tcl) orders
# each chain by location alone, so that neighbours in a chain hang on
# different leaves of the tree, up to 100 ps apart, and each shift path
# (QN to SI, no logic between) pays the on-chip variation of its two clock
# paths: at E1 nearly one hold buffer a flop, and the last hold misses at
# sign-off were such paths.
#
# Here each configured clock domain's scan flops are listed in depth-first
# order of the built tree (children of a net taken west to east, then south
# to north), so that the flops of one leaf follow one another and
# neighbouring leaves share their branch; the list is cut into the domain's
# chains at equal lengths, each chain turned so that it starts at the end
# nearer its scan_in pin, and each chain keeps its scan_in and scan_out
# ports and whatever port buffers drive or take them. SDFHx1 shifts through
# QN, so a chain's polarity depends on its length alone.
source $::env(FLOW_DIR)/scan_common.tcl
set block [ord::get_db_block]

# the tree's cells, through which the depth-first walk goes
proc tree_cell {master} {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} $master]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# depth-first list of scan flops below a clock net
proc tree_order {net flops_var} {
  upvar $flops_var flops
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    lassign [inst_xy $inst] x y
    lappend loads [list $inst $x $y]
  }
  set loads [lsort -integer -index 1 [lsort -integer -index 2 $loads]]
  set order {}
  foreach load $loads {
    set inst [lindex $load 0]
    set master [[$inst getMaster] getName]
    if {[dict exists $flops [$inst getName]]} {
      lappend order $inst
    } elseif {[tree_cell $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend order {*}[tree_order [$iterm getNet] flops]
        }
      }
    }
  }
  return $order
}

# the first scan input (or scan_out port) reached from a net through buffers:
# {iterm-or-bterm kind}, kind being si or port
proc next_scan_sink {net flops out_name} {
  set todo [list $net]
  for {set guard 0} {[llength $todo] && $guard < 512} {incr guard} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $out_name} {
        return [list $bterm port $current]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $flops [$inst getName]]} {
        return [list $iterm si $current]
      }
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

# the iterm or bterm that the last flop's QN reaches on the way to scan_out:
# the port itself or the input of the first buffer on the way
proc tail_sink {net out_name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_name} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [next_scan_sink [$out getNet] {} $out_name]
        if {[llength $found] && [lindex $found 1] eq "port"} {
          return $iterm
        }
      }
    }
  }
  error "scan order: no way from [$net getName] to $out_name"
}

# share of neighbours in a list of chains whose clock pins hang on one net
proc shared_leaf_share {chains} {
  set pairs 0
  set shared 0
  foreach chain $chains {
    for {set i 1} {$i < [llength $chain]} {incr i} {
      incr pairs
      set a [[[lindex $chain [expr {$i - 1}]] findITerm CLK] getNet]
      set b [[[lindex $chain $i] findITerm CLK] getNet]
      if {$a eq $b} {
        incr shared
      }
    }
  }
  return [expr {$pairs ? 100.0 * $shared / $pairs : 0}]
}

# A chain's first register (after scan_in) and its last (before scan_out)
# sit on port paths, and sign-off holds every register on a port path within
# 5% of the period of those registers' mean clock arrival. A spare flop
# hangs on whichever leaf lies nearest and is balanced to nothing: first on
# chain 37 of the top, spare_g12_flop_clk was clocked 52.5 ps before the
# port registers' mean at SS (T16s in runs/engine_outline.rst). So the
# first register of a chain that is not a spare flop moves to its head, and
# the last that is neither a spare flop nor a synchronizer's first stage
# (which a chain may not end on) moves to its end.
proc spare_flop {inst} {
  return [string match spare_* [$inst getName]]
}
proc sync_first_stage {inst} {
  set name [$inst getName]
  return [expr {[string match *sync* $name] && [string match *meta* $name]}]
}
proc chain_ends {members} {
  set count [llength $members]
  for {set i 0} {$i < $count && [spare_flop [lindex $members $i]]} {incr i} {}
  if {$i == $count} {
    error "scan order: a chain of spare flops alone"
  }
  if {$i > 0} {
    set members [linsert [lreplace $members $i $i] 0 [lindex $members $i]]
  }
  set last [expr {$count - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    set inst [lindex $members $i]
    if {![spare_flop $inst] && ![sync_first_stage $inst]} break
  }
  if {$i == 0} {
    error "scan order: no register that may end a chain of [llength $members]"
  }
  if {$i != $last} {
    set members [concat [lrange $members 0 [expr {$i - 1}]] [lrange $members [expr {$i + 1}] end] [list [lindex $members $i]]]
  }
  return $members
}

set domains [scan_domains $block]
foreach entry [split $::env(SCAN_CHAINS)] {
  lassign [split $entry :] clock first count
  set flops [dict create]
  foreach item [dict get $domains $clock] {
    dict set flops [[lindex $item 0] getName] 1
  }
  # the chains as they stand, with their heads and tails
  set old_chains {}
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first + $chain}]
    set in_net [[port_net scan_in\[$index\]] getNet]
    set out_name scan_out\[$index\]
    set found [next_scan_sink $in_net $flops $out_name]
    if {[lindex $found 1] ne "si"} {
      error "scan order: scan_in\[$index\] reaches no scan flop"
    }
    lappend heads [lindex $found 2]
    set members {}
    while {[lindex $found 1] eq "si"} {
      set inst [[lindex $found 0] getInst]
      lappend members $inst
      if {[llength $members] > [dict size $flops]} {
        error "scan order: chain $index does not end"
      }
      set qn_net [[$inst findITerm QN] getNet]
      set found [next_scan_sink $qn_net $flops $out_name]
      if {![llength $found]} {
        error "scan order: chain $index stops after [$inst getName]"
      }
    }
    lappend tails [tail_sink $qn_net $out_name]
    lappend old_chains $members
  }
  set total [tcl::mathop::+ {*}[lmap chain $old_chains {llength $chain}]]
  if {$total != [dict size $flops]} {
    error "scan order: $clock chains hold $total of [dict size $flops] scan flops"
  }

  # the new order, from the clock port down the built tree
  set root [[port_net $clock] getNet]
  set order [tree_order $root flops]
  if {[llength $order] != $total} {
    error "scan order: the tree of $clock reaches [llength $order] of $total scan flops"
  }
  set new_chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    set members [lrange $order $start [expr {$end - 1}]]
    set start $end
    # start at the end nearer the scan_in pin
    set pin_box [[port_net scan_in\[[expr {$first + $chain}]\]] getBBox]
    set px [$pin_box xMin]
    set py [$pin_box yMin]
    lassign [inst_xy [lindex $members 0]] x0 y0
    lassign [inst_xy [lindex $members end]] x1 y1
    if {abs($x1 - $px) + abs($y1 - $py) < abs($x0 - $px) + abs($y0 - $py)} {
      set members [lreverse $members]
    }
    set members [chain_ends $members]
    lappend new_chains $members
  }

  # rewire: every scan input comes off its net, then the chains are joined
  # again between the same heads and tails
  foreach name [dict keys $flops] {
    [[$block findInst $name] findITerm SI] disconnect
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set previous [lindex $heads $chain]
    foreach inst [lindex $new_chains $chain] {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    set tail [lindex $tails $chain]
    $tail disconnect
    $tail connect $previous
  }

  # buffers and scan-only nets that now drive nothing
  set removed_buffers 0
  set removed_nets 0
  for {set pass 0} {$pass < 16} {incr pass} {
    set dead {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [llength [$net getBTerms]]} continue
      set loads 0
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          incr loads
        }
      }
      if {!$loads && $driver ne "NULL"} {
        lappend dead [list $net $driver]
      }
    }
    set changed 0
    foreach item $dead {
      lassign $item net driver
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed_buffers
        incr changed
      } elseif {[dict exists $flops [$inst getName]]} {
        $driver disconnect
        odb::dbNet_destroy $net
        incr removed_nets
        incr changed
      }
    }
    if {!$changed} break
  }
  puts [format "scan order: %s, %d flops in %d chains; neighbours on one leaf %.1f%% before, %.1f%% after; %d buffers and %d nets left idle removed" \
    $clock $total $count [shared_leaf_share $old_chains] [shared_leaf_share $new_chains] $removed_buffers $removed_nets]
  for {set chain 0} {$chain < $count} {incr chain} {
    puts "scan order: chain [expr {$first + $chain}] on $clock, [llength [lindex $new_chains $chain]] flops, starts at [[lindex $new_chains $chain 0] getName], ends at [[lindex $new_chains $chain end] getName]"
  }
}
