# CLOCK PINS
# Macro clock pins are taken off their nets before the tree is built, and
# each is joined afterwards to the nearest leaf net of the register tree
# that grew from its old net.
proc detach_clock_pins {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    lappend detached [list $pin [$net getName]]
    $pin disconnect
  }
  puts "Detached [llength $detached] macro clock pins"
  return $detached
}

proc driver_input_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc grows_from {net root_name} {
  while {$net ne "NULL"} {
    if {[$net getName] eq $root_name} {
      return 1
    }
    set net [driver_input_net $net]
  }
  return 0
}

proc attach_clock_pins {detached} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }

  foreach entry $detached {
    lassign $entry pin root_name
    lassign [$pin getAvgXY] found pin_x pin_y
    set best NULL
    set best_distance 0
    foreach net $leaves {
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best ne "NULL" && $distance >= $best_distance} continue
      if {![grows_from $net $root_name]} continue
      set best $net
      set best_distance $distance
    }
    if {$best eq "NULL"} {
      # No leaf grew from this net, so it had no tree of its own.
      $pin connect [$block findNet $root_name]
      puts "[[$pin getInst] getName]: back on $root_name"
      continue
    }
    $pin connect $best
    puts [format "%s: on %s, %.1f um away" [[$pin getInst] getName] [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# CLOCK ROOT CELLS
proc make_buffer {master_name name input_net output_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return $buffer
}

# Places the cells side by side in the first row above a pin on the
# south edge, centred on it, on the site grid, and fixes them there.
proc place_at_pin {cells pin_name} {
  set block [ord::get_db_block]
  set pin_box [[$block findBTerm $pin_name] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

  set row NULL
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$row eq "NULL" || [$box yMin] < [[$row getBBox] yMin]} {
      if {[$box xMin] <= $pin_x && [$box xMax] >= $pin_x} {
        set row $candidate
      }
    }
  }
  set site_width [[$row getSite] getWidth]
  set row_box [$row getBBox]

  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set x [expr {$pin_x - $total / 2}]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    puts [format "%s at %.3f %.3f um" [$inst getName] [expr {$x / $dbu}] [expr {[$row_box yMin] / $dbu}]]
    incr x [[$inst getMaster] getWidth]
  }
}

# SCAN ORDER BY CLOCK ARRIVAL
# After the tree, each chain keeps its flops but visits them leaf net by
# leaf net, latest leaf first, so that a shift hop never runs from an early
# flop into a later one. Within a leaf the flops keep the placement order.
proc scan_input_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return NULL
}

# The next scan input along a chain, through any buffers that repair put
# on the way. Gives the scan input pin (or NULL) and the buffers passed.
proc follow_to_scan_input {net} {
  set buffers {}
  set nets [list $net]
  for {set step 0} {$step < 16 && [llength $nets]} {incr step} {
    set next {}
    foreach net $nets {
      set pin [scan_input_pin $net]
      if {$pin ne "NULL"} {
        return [list $pin $buffers]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
          lappend buffers $inst
        }
      }
    }
    set nets $next
  }
  return [list NULL {}]
}

proc reorder_scan_chains_by_clock {chain_count} {
  set block [ord::get_db_block]

  # Latest arrival at FF, where hold is judged, for every register clock pin
  set arrival {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set arrival [sta::sta_to_db_inst [$pin instance]] [dict get $corners fast]
    }
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [follow_to_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]] pin head_buffers
    set head_net [$pin getNet]
    set members {}
    set hop_buffers {}
    while {$pin ne "NULL"} {
      set inst [$pin getInst]
      lappend members $inst
      lassign [follow_to_scan_input [[$inst findITerm QN] getNet]] pin buffers
      lappend hop_buffers {*}$buffers
    }

    # Leaf groups, latest first
    set groups {}
    set order 0
    foreach inst $members {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups $leaf [list $order $inst]
      incr order
    }
    set keyed {}
    dict for {leaf entries} $groups {
      set sum 0.0
      foreach entry $entries {
        set sum [expr {$sum + [dict get $arrival [lindex $entry 1]]}]
      }
      lappend keyed [list [expr {$sum / [llength $entries]}] [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]]
    }
    set ordered {}
    foreach group [lsort -real -decreasing -index 0 $keyed] {
      lappend ordered {*}[lindex $group 1]
    }

    # Restitch
    # scan_out is driven by the last QN, straight or through buffers that
    # serve it alone.
    set tail_pin [$block findBTerm "scan_out\[$chain\]"]
    while 1 {
      set net [$tail_pin getNet]
      set driver [$net getFirstOutput]
      set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {$driver eq "NULL" || $pins != 2 || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
      set tail_pin [[$driver getInst] findITerm A]
    }
    foreach inst $ordered {
      [$inst findITerm SI] disconnect
    }
    $tail_pin disconnect
    set previous $head_net
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $tail_pin connect $previous

    # Buffers that served only the old hops now drive nothing.
    set removed 0
    foreach buffer [lreverse $hop_buffers] {
      set net [[$buffer findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
    }
    puts "Scan chain $chain: [llength $ordered] flops in [llength $keyed] leaf groups, $removed hop buffers removed"
  }
}

# DELAY CHAINS
# The tree builder balances the free branches against the gated ones with
# chains of its root buffer, which toggle every cycle, in idle too. Each
# chain keeps its last stage, which drives the real load, and its other
# stages become small buffers. Stages are then taken out at the head until
# the chain is no slower than before.
proc pin_arrival {inst_name pin_name} {
  get_property [get_pins $inst_name/$pin_name] arrival_max_rise
}

proc delay_chains {} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match delaybuf* [[$driver getInst] getName]]} continue
    set chain [list $inst]
    while 1 {
      set loads {}
      foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || ![string match delaybuf* [[[lindex $loads 0] getInst] getName]]} break
      lappend chain [[lindex $loads 0] getInst]
    }
    lappend chains $chain
  }
  return $chains
}

proc chain_delay {chain} {
  estimate_parasitics -placement
  expr {[pin_arrival [[lindex $chain end] getName] Y] - [pin_arrival [[lindex $chain 0] getName] A]}
}

proc slim_delay_chains {cell} {
  set master [[ord::get_db] findMaster $cell]
  set removed 0
  foreach chain [delay_chains] {
    set before [chain_delay $chain]
    foreach inst [lrange $chain 0 end-1] {
      $inst swapMaster $master
    }
    set after [chain_delay $chain]
    while {[llength $chain] > 1} {
      set head [lindex $chain 0]
      set stage [expr {[pin_arrival [$head getName] Y] - [pin_arrival [$head getName] A]}]
      if {$after - $before < 0.5 * $stage} break
      set input_net [[$head findITerm A] getNet]
      set output_net [[$head findITerm Y] getNet]
      set next_input [[lindex $chain 1] findITerm A]
      $next_input disconnect
      $next_input connect $input_net
      odb::dbInst_destroy $head
      odb::dbNet_destroy $output_net
      set chain [lrange $chain 1 end]
      incr removed
      set excess [expr {$after - $before}]
      set after [chain_delay $chain]
      if {abs($after - $before) > abs($excess)} {
        set chain [concat [insert_delay_chain [[lindex $chain 0] findITerm A] 1 $master] $chain]
        incr removed -1
        set after [chain_delay $chain]
        break
      }
    }
    puts [format "Delay chain to %s: %d stages, %.1f ps, was %.1f ps" \
      [[lindex $chain end] getName] [llength $chain] $after $before]
  }
  puts "Delay chains: $removed stages removed"
}

# BRANCH BALANCE
# With the nets listed, the tree builder balances each gated branch on its
# own, so whole branches arrive up to 150 ps apart. Every clock cell whose
# sinks all arrive earlier than the target gets a chain of small buffers at
# its clock input, so that the earliest of them reaches the target. Clock
# gates pass the delay to their branch, which then stands still in idle,
# and nothing is added above a partition's clock pin.
proc clock_cell_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm GCLK]
  }
  if {[regexp {^(BUF|INV|CKINV|AO22)} $master]} {
    return [$inst findITerm Y]
  }
  return NULL
}

proc clock_cell_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Earliest slack to the target over the sinks below a clock cell's output.
# Partition clock pins count as sinks that must not move.
proc branch_room {inst target fixed_masters} {
  global branch_room_of sink_arrival
  set room 1e9
  set output_net [[clock_cell_output $inst] getNet]
  if {$output_net eq "NULL"} {
    return $room
  }
  foreach iterm [$output_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master getName] in $fixed_masters} {
      set load_room 0
    } elseif {[clock_cell_output $load] ne "NULL" && $iterm eq [clock_cell_input $load]} {
      set load_room [branch_room $load $target $fixed_masters]
    } elseif {[info exists sink_arrival($load)]} {
      set load_room [expr {$target - $sink_arrival($load)}]
    } else {
      continue
    }
    set room [expr {min($room, $load_room)}]
  }
  if {$room < 1e9} {
    set branch_room_of($inst) $room
  }
  return $room
}

proc insert_delay_chain {iterm stages master} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  $iterm disconnect
  set chain {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "clockdelay_[incr ::clock_delay_count]"
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
  }
  $iterm connect $net
  return $chain
}

proc balance_branches {clock roots fixed_masters percentile tolerance cell stage_estimate} {
  global branch_room_of sink_arrival
  array unset branch_room_of
  array unset sink_arrival
  set ::clock_delay_count 0
  set master [[ord::get_db] findMaster $cell]

  # Registers and SRAMs, latency at SS
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies $fixed_masters] $clock] {
    set arrival [expr {[dict get $corners slow] * 1e12}]
    set sink_arrival([sta::sta_to_db_inst [$pin instance]]) $arrival
    lappend arrivals $arrival
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {int([llength $arrivals] * $percentile / 100.0)}]]
  puts [format "Branch balance: %d registers, %.1f to %.1f ps, target %.1f ps" \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $target]

  # Chains where the room is largest, from the roots down
  set pending {}
  foreach root $roots {
    branch_room $root $target $fixed_masters
    lappend pending [list $root 0.0]
  }
  set chains {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry inst added
    set need [expr {$branch_room_of($inst) - $added}]
    set is_gate [string match ICG* [[$inst getMaster] getName]]
    if {$need > $tolerance && !$is_gate && [lsearch -exact $roots $inst] < 0} {
      set stages [expr {max(1, int(round($need / $stage_estimate)))}]
      lappend chains [list $inst $need [insert_delay_chain [clock_cell_input $inst] $stages $master]]
      set added [expr {$added + $need}]
    }
    foreach iterm [[[clock_cell_output $inst] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [info exists branch_room_of($load)]} {
        lappend pending [list $load $added]
      }
    }
  }

  # One correction of each chain's length against its measured delay
  estimate_parasitics -placement
  set stages_total 0
  foreach entry $chains {
    lassign $entry inst need chain
    set delay [expr {[pin_arrival [[lindex $chain end] getName] Y] - [pin_arrival [[lindex $chain 0] getName] A]}]
    set stage [expr {$delay / [llength $chain]}]
    set extra [expr {int(round(($need - $delay) / $stage))}]
    if {$extra > 0} {
      lappend chain {*}[insert_delay_chain [clock_cell_input $inst] $extra $master]
    }
    while {$extra < 0 && [llength $chain] > 1} {
      set head [lindex $chain 0]
      set output_net [[$head findITerm Y] getNet]
      set input_net [[$head findITerm A] getNet]
      set next_input [[lindex $chain 1] findITerm A]
      $next_input disconnect
      $next_input connect $input_net
      odb::dbInst_destroy $head
      odb::dbNet_destroy $output_net
      set chain [lrange $chain 1 end]
      incr extra
    }
    incr stages_total [llength $chain]
  }
  puts "Branch balance: [llength $chains] chains, $stages_total stages"
}
