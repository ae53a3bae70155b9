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
