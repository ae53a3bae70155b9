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

# CLOCK TRUNK
# The top's trunk is laid in the channels, because a cell cannot stand on
# a partition: repeaters that the tree builder or clock-net repair put on
# a wire across one were moved to its nearest edge, and their wires then
# crossed the partition unrepeated (at the top, 124 um from the vertical
# channel to the east strip, with over 560 ps of slew at SS). The trunk
# climbs the vertical channel from the root buffer to the crossing with
# the horizontal channel, where a hub drives one chain to each side. Each
# chain runs along the horizontal channel with a repeater at each
# partition clock pin and ends in a tap buffer in its strip, which drives
# that strip's registers; the strip's root gates hang beside the tap.
# Repeaters stand at most the given spacing apart, on free sites nearest
# their points, and are firm.

# Boxes (dbu) of the fixed and firm cells that overlap a row.
proc fixed_boxes_in_row {bottom top} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
    lappend boxes [list [$box xMin] [$box xMax]]
  }
  return $boxes
}

# Places a cell on the free sites nearest (x, y), in dbu, inside the box
# {left bottom right top}, and makes it firm.
proc place_clock_cell {inst x y limits} {
  set block [ord::get_db_block]
  lassign $limits left bottom right top
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMin] + $height > $top} continue
    if {[$box xMax] <= $left || [$box xMin] >= $right} continue
    lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_y [$box yMin]
    set low [expr {max([$box xMin], $left)}]
    set high [expr {min([$box xMax], $right) - $width}]
    set base [expr {[$box xMin] + int(round(double($x - [$box xMin]) / $site)) * $site}]
    set boxes [fixed_boxes_in_row $row_y [expr {$row_y + $height}]]
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$base + $step * $site}] [expr {$base - $step * $site}]] {
        if {$candidate < $low || $candidate > $high} continue
        set free 1
        foreach span $boxes {
          lassign $span span_left span_right
          if {$candidate < $span_right && $candidate + $width > $span_left} {
            set free 0
            break
          }
        }
        if {!$free} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $candidate $row_y
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "no free site for [$inst getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# A new clock buffer after the input net, with a new output net.
proc trunk_stage {master name input_net x y limits} {
  set block [ord::get_db_block]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  set buffer [make_buffer $master $name $input_net $output]
  place_clock_cell $buffer $x $y $limits
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  lassign [$buffer getLocation] bx by
  puts [format "Clock trunk: %s at %.3f %.3f um" $name [expr {$bx / $dbu}] [expr {$by / $dbu}]]
  return $output
}

# Evenly spaced points from start to each stop in turn (one dimension,
# dbu), no two more than the spacing apart; each stop is a point.
proc trunk_points {start stops spacing} {
  set points {}
  set from $start
  foreach stop $stops {
    set steps [expr {max(1, int(ceil(abs($stop - $from) / double($spacing))))}]
    for {set step 1} {$step <= $steps} {incr step} {
      lappend points [expr {$from + int(round(($stop - $from) * double($step) / $steps))}]
    }
    set from $stop
  }
  return $points
}

# Builds the trunk from the root buffer's output net. Partition clock pins
# and root gates are joined to it here; the other sinks (iterms) are
# joined to the tap net of their strip, clock_registers_west or
# clock_registers_east. Gives the tap nets.
proc build_clock_trunk {trunk master spacing inset block_iterms root_gates sinks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set vertical {}
  set horizontal {}
  foreach channel [channel_boxes] {
    lassign $channel left bottom right top
    if {$top - $bottom > $right - $left} {
      set vertical $channel
    } else {
      set horizontal $channel
    }
  }
  if {![llength $vertical] || ![llength $horizontal]} {
    error "the clock trunk needs a vertical and a horizontal channel"
  }
  set spacing [expr {int($spacing * $dbu)}]
  set inset [expr {int($inset * $dbu)}]
  lassign $vertical v_left v_bottom v_right v_top
  lassign $horizontal h_left h_bottom h_right h_top
  set crossing_x [expr {($v_left + $v_right) / 2}]
  set crossing_y [expr {($h_bottom + $h_top) / 2}]
  set west_sinks {}
  set east_sinks {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    if {$x < $crossing_x} {
      lappend west_sinks $iterm
    } else {
      lappend east_sinks $iterm
    }
  }

  # Up the vertical channel; the last point is the hub.
  set root [[$trunk getFirstOutput] getInst]
  lassign [$root getLocation] root_x root_y
  set net $trunk
  set index 0
  foreach y [trunk_points $root_y [list $crossing_y] $spacing] {
    set net [trunk_stage $master clock_trunk_v[incr index] $net $crossing_x $y $vertical]
  }
  set hub $net

  # Partition pins by side and x; pins within 1 um of each other share a
  # repeater.
  set pins_at {west {} east {}}
  foreach iterm $block_iterms {
    lassign [$iterm getAvgXY] found x y
    set side [expr {$x < $crossing_x ? "west" : "east"}]
    foreach known [dict keys [dict get $pins_at $side]] {
      if {abs($known - $x) <= $dbu} {
        set x $known
      }
    }
    set pins {}
    if {[dict exists $pins_at $side $x]} {
      set pins [dict get $pins_at $side $x]
    }
    lappend pins $iterm
    dict set pins_at $side $x $pins
  }
  set taps {}
  foreach side {west east} direction {-1 1} end [list [expr {$h_left - $inset}] [expr {$h_right + $inset}]]       strip [list [list [$core xMin] [$core yMin] $h_left [$core yMax]] [list $h_right [$core yMin] [$core xMax] [$core yMax]]]       sinks [list $west_sinks $east_sinks] {
    set stops [lsort -integer [dict keys [dict get $pins_at $side]]]
    if {$direction < 0} {
      set stops [lreverse $stops]
    }
    set head_x [expr {$crossing_x + $direction * $dbu}]
    set net [trunk_stage $master clock_trunk_${side}_0 $hub $head_x $crossing_y $horizontal]
    set index 0
    set points [trunk_points $head_x [concat $stops [list $end]] $spacing]
    foreach x [lrange $points 0 end-1] {
      set net [trunk_stage $master clock_trunk_${side}_[incr index] $net $x $crossing_y $horizontal]
      if {[dict exists $pins_at $side $x]} {
        foreach iterm [dict get $pins_at $side $x] {
          $iterm connect $net
          puts "Clock trunk: [[$iterm getInst] getName] clk on [$net getName]"
        }
      }
    }
    # Root gates on this side hang beside the tap.
    foreach gate $root_gates {
      lassign [[$gate getInst] getLocation] gate_x gate_y
      if {($gate_x < $crossing_x) == ($side eq "west")} {
        $gate connect $net
        puts "Clock trunk: [[$gate getInst] getName] on [$net getName]"
      }
    }
    set tap_net [odb::dbNet_create $block clock_registers_$side]
    $tap_net setSigType CLOCK
    set tap [make_buffer $master clock_tap_$side $net $tap_net]
    place_clock_cell $tap [lindex $points end] $crossing_y $strip
    foreach iterm $sinks {
      $iterm connect $tap_net
    }
    puts "Clock trunk: clock_tap_$side drives [llength $sinks] sinks"
    lappend taps clock_registers_$side
  }
  split_gates_by_side $crossing_x [$block findNet clock_registers_west] [$block findNet clock_registers_east]
  return $taps
}

# A clock gate on a tap net whose registers stand in both strips gets a
# twin in the other strip, with the same enable and test enable, for the
# registers there, on that strip's tap. The tree builder would otherwise
# clone the gate itself and hang the clone on the original's tap net, so
# that the tree of the west strip reached into the east strip across the
# partitions (three such clones at the top, and a leaf buffer that
# legalization moved 41.6 um off a partition).
proc split_gates_by_side {crossing_x west_net east_net} {
  set block [ord::get_db_block]
  foreach iterm [concat [$west_net getITerms] [$east_net getITerms]] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    lassign [$inst getLocation] gate_x gate_y
    set west_home [expr {$gate_x < $crossing_x}]
    set far {}
    set sum_x 0
    set sum_y 0
    foreach sink [$gated getITerms] {
      if {[$sink isOutputSignal]} continue
      lassign [[$sink getInst] getLocation] x y
      if {($x < $crossing_x) != $west_home} {
        lappend far $sink
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {![llength $far]} continue
    set name [$inst getName]_twin
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    set twin_net [odb::dbNet_create $block ${name}_gclk]
    $twin_net setSigType CLOCK
    [$twin findITerm GCLK] connect $twin_net
    [$twin findITerm CLK] connect [expr {$west_home ? $east_net : $west_net}]
    foreach sink $far {
      $sink disconnect
      $sink connect $twin_net
    }
    $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $twin setPlacementStatus PLACED
    puts "Clock gate $name: [llength $far] of its registers, on [[[$twin findITerm CLK] getNet] getName]"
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
