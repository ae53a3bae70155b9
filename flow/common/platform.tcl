set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# The platform's release of each Liberty group, named exactly, because the
# folder also holds a second FF SIMPLE file of the same library.
proc cell_libraries {flavour corner} {
  global lib_dir
  set files {}
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib.gz
  }
  lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  return $files
}

proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no asap7sc7p5t site"
}

# LIBRARIES
# Both corners stay loaded in every stage, so that repair sees SS setup and
# FF hold together. The SRAMs and hardened blocks have one view for every
# corner. A block's own timing views are written with one corner loaded.
proc load_libraries {flavours macros {blocks {}} {corners {slow fast}}} {
  global platform_dir lib_dir

  source $platform_dir/liberty_suppressions.tcl
  # The FF SIMPLE library is a later release with XOR arcs that the SS one
  # lacks. Each corner times with its own arcs, so the warning is dropped.
  suppress_message STA 1111
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    set tag [string map {VT ""} $flavour]
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach {lef lib} $blocks {
    read_lef $lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [dict get {slow SS fast FF typical TT} $corner]
    foreach flavour $flavours {
      foreach file [cell_libraries $flavour $kit_corner] {
        read_liberty -corner $corner $file
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    foreach {lef lib} $blocks {
      read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
  }
}

# Cells that repair and placement must leave alone. DFFHQx4 has no scan
# twin, and the xp and x1p cells crowd the pins.
proc set_dont_use_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN*}
}

# CHANNELS
# The top's channels are soft placement blockages, which the placers do
# not honour. Logic found in one is moved to the nearest point of a row
# outside every channel, and legalization then makes only short moves.
# Buffers and inverters may stay, since the channels hold repeaters.
proc channel_boxes {} {
  set channels {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $channels
}

proc in_channel {inst channels} {
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      return 1
    }
  }
  return 0
}

proc move_logic_out_of_channels {} {
  set block [ord::get_db_block]
  set channels [channel_boxes]
  if {![llength $channels]} {
    return 0
  }

  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach channel $channels {
      lassign $channel left bottom right top
      if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
      set kept {}
      foreach piece $pieces {
        lassign $piece low high
        if {$right <= $low || $left >= $high} {
          lappend kept $piece
          continue
        }
        if {$left > $low} { lappend kept [list $low $left] }
        if {$right < $high} { lappend kept [list $right $high] }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      dict lappend segments [$box yMin] $piece
    }
  }

  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master isBlock] || [regexp {^(BUF|INV|HB|TAPCELL)} [$master getName]]} continue
    if {![in_channel $inst $channels]} continue

    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set best {}
    dict for {height pieces} $segments {
      set dy [expr {abs($height - $y)}]
      if {[llength $best] && $dy >= [lindex $best 0]} continue
      foreach piece $pieces {
        lassign $piece low high
        if {$high - $low < $width} continue
        set fit_x [expr {min(max($x, $low), $high - $width)}]
        set distance [expr {$dy + abs($fit_x - $x)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $fit_x $height]
        }
      }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
  }
  puts "Moved $moved logic cells out of the channels"
  return $moved
}

# Legalization alone would push logic back into a channel wherever the
# strip beside it is busy. So the moved logic is legalized again against
# hard copies of the channel blockages, while the repeaters already in the
# channels hold their places.
proc legalize_outside_channels {} {
  set block [ord::get_db_block]
  # A global placement that ends on a reverted snapshot can leave a cell
  # over a partition, beyond the legalizer's reach (req_peer[104] at the
  # top, DPL-0036). Such cells are moved just outside it and legalized again.
  if {[catch {detailed_placement} message]} {
    if {![string match *DPL-0036* $message]} {
      error $message
    }
    puts "detailed_placement stopped by DPL-0036, cells moved off the partitions"
    move_off_partitions
    detailed_placement
  }
  if {![move_logic_out_of_channels]} {
    return
  }

  set channels [channel_boxes]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || ![in_channel $inst $channels]} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  set hard {}
  foreach channel $channels {
    lappend hard [odb::dbBlockage_create $block {*}$channel]
  }
  detailed_placement
  foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Repeaters that repair puts on a long net over a partition, or beside a
# south pin below one, are moved to the nearest point just outside it,
# because legalization searches only about 27 um around a cell and failed
# on four of them (DPL-0036).
proc move_off_partitions {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set block_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set clamped_x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set clamped_y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
    if {$clamped_x != $x || $clamped_y != $y} {
      set x $clamped_x
      set y $clamped_y
      $inst setLocation $x $y
    }
    foreach box $block_boxes {
      lassign $box left bottom right top
      if {$x < $left || $x >= $right || $y < $bottom || $y >= $top} continue
      set gap $dbu
      set moves [list [list [expr {$x - $left}] [expr {$left - $gap - $width}] $y] \
                      [list [expr {$right - $x}] [expr {$right + $gap}] $y] \
                      [list [expr {$y - $bottom}] $x [expr {$bottom - $gap}]] \
                      [list [expr {$top - $y}] $x [expr {$top + $gap}]]]
      set moves [lsearch -all -inline -not -index 0 [lmap move $moves {
        lassign $move distance new_x new_y
        expr {$new_x < [$core xMin] || $new_x + $width > [$core xMax] || $new_y < [$core yMin] || $new_y >= [$core yMax] ? "skip" : $move}
      }] skip]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      puts "[$inst getName] moved off a partition by [expr {$distance / double($dbu)}] um"
    }
  }
}

# CLOCK NETS
# repair_design buffered gated clock nets at the top before the tree was
# built: three east-bank registers then sat two repeaters (max_length4390,
# wire4389) behind their leaf buffer, 76 ps after the mean arrival, and a
# repeater (wire4440) drove a leaf on its own. Where the level asks for it,
# every net from a register's clock pin back through buffers, inverters
# and clock gates is kept from repair while it runs.
proc clock_network_nets {} {
  set nets {}
  set seen [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
      dict set seen [$net getName] 1
      lappend nets $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
      } elseif {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } else {
        break
      }
    }
  }
  return $nets
}

proc protect_clock_nets {on} {
  if {![info exists ::protect_clock_nets] || !$::protect_clock_nets} {
    return
  }
  set nets [clock_network_nets]
  foreach net $nets {
    $net setDoNotTouch $on
  }
  puts "Clock nets kept from repair: [llength $nets] ([expr {$on ? "on" : "off"}])"
}

# WEAK DRIVERS OF LONG NETS
# A net that crosses a partition cannot keep the repeaters that repair
# puts on its straight route, since they are moved off the partition, and
# the wire over it stays with its first driver: INVx2 drivers in the west
# strip drove nets to the far partitions, and load pins read up to 634 ps
# of slew at SS against 320. A net with a load pin over the given slew at
# the slow corner gets a strong driver: an inverter or buffer takes INVx8
# or BUFx12f of its own flavour on the same pins, and any other driver gets
# a BUFx12f beside it that takes over the net.
proc strengthen_slow_drivers {limit} {
  set block [ord::get_db_block]
  set clock_nets [dict create]
  foreach net [clock_network_nets] {
    dict set clock_nets [$net getName] 1
  }
  set slow_nets [dict create]
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    if {[get_property $pin slew_max] <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]]} continue
    dict set slow_nets [$net getName] $net
  }
  set changed {}
  dict for {name net} $slow_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    if {[regexp {^(INV|BUF)x([0-9]+)[a-z]*_ASAP7_75t_([A-Z]+)$} $master -> kind size flavour]} {
      set target [dict get {INV INVx8 BUF BUFx12f} $kind]_ASAP7_75t_$flavour
      if {$size >= 8} {
        puts "$name: slow behind $master, already strong"
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $target]
      puts "$name: driver [$inst getName] $master made $target"
      lappend changed $inst
      continue
    }
    set index [incr ::slew_buffer_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] slew_buffer_$index]
    set input_net [odb::dbNet_create $block slew_buffer_${index}_in]
    $driver disconnect
    $driver connect $input_net
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "$name: [$buffer getName] after [$inst getName] ($master)"
    lappend changed $buffer
  }
  puts "Slow nets strengthened: [llength $changed] of [dict size $slow_nets]"
  return $changed
}

# CONSTRAINTS
# A constraint that matches nothing or an endpoint that nothing constrains
# stops the stage, so that CI sees it at once.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-\d+\][^\n]*not found} $messages found]} {
    error "$file: $found"
  }
}

# check_setup also lists an endpoint that only a set_max_delay bounds (the
# reset synchronizer's first stage), so such endpoints are looked up again.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set messages [utl::redirectStringEnd]
  set missing {}
  foreach line [split $messages "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning:*" $line]} continue
    set pins [get_pins -quiet $line]
    if {[llength $pins] == 1 && [llength [find_timing_paths -to $pins -path_delay max]] > 0} continue
    lappend missing $line
  }
  if {[llength $missing]} {
    puts $messages
    error "timing setup is incomplete: [lrange $missing 0 9]"
  }
}

proc set_parasitic_model {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# REPORTS
# Parasitics come from placement, global routes, or an extraction that
# the caller has already read (none).
proc report_stage {name {parasitics placement}} {
  set report_dir $::env(STAGE_REPORTS)
  file mkdir $report_dir

  if {$parasitics ne "none"} {
    estimate_parasitics -$parasitics
  }
  report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} \
    -format full_clock_expanded -corner slow > $report_dir/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -corner fast > $report_dir/${name}_hold.rpt

  set summary [open $report_dir/${name}_summary.rpt w]
  foreach {label corner side} {
    "setup WNS slow" slow max "setup TNS slow" slow max
    "setup WNS fast" fast max "hold WNS fast" fast min "hold TNS fast" fast min
  } {
    if {[string match "*TNS*" $label]} {
      set value [sta::total_negative_slack -corner $corner -$side]
    } else {
      set value [sta::worst_slack -corner $corner -$side]
    }
    puts $summary [format "%-15s %9.1f ps" $label $value]
  }

  set counts {}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] || [string match TAPCELL* $master]} continue
    dict incr counts $flavour
    incr cells
  }
  puts $summary [format "%-15s %9d" "cells" $cells]
  dict for {flavour count} $counts {
    puts $summary [format "%-15s %9d %5.1f%%" "flavour $flavour" $count [expr {100.0 * $count / $cells}]]
  }
  close $summary
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary \
    -corner slow >> $report_dir/${name}_summary.rpt
  puts [exec cat $report_dir/${name}_summary.rpt]
}
