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
