# SCAN SWAP
# scan_replace fails on ASAP7, so each DFFHQN is rebuilt as the SDFH of the
# same drive and flavour under the same name. SE goes to scan_en at once and
# SI stays open until the chains are stitched after global placement.
# Flops named in keep (the reset synchronizer) stay plain.
proc swap_scan_flops {scan_enable_port {keep {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
    set name [$inst getName]
    if {[matches_any $name $keep]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }

    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }

  # Clock gates from synthesis have SE tied low. Shift needs them open.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq "NULL" || $net eq $scan_enable} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr gates
  }
  remove_unloaded_ties

  puts "Scan swap: $swapped flops, $gates clock gates joined to $scan_enable_port"
  return $swapped
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc remove_unloaded_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# SCAN STITCH
# The flops are cut into equal groups by x, one vertical stripe per chain.
# Each chain climbs the west half of its stripe and comes down the east
# half, in bands that it crosses alternately, so that both of its ends lie
# near the south edge with the scan pins. A chain starts at its scan_in pin
# and its last QN drives scan_out. SDFH has only QN, so every stage inverts
# the shifted data.
proc stitch_scan_chains {chain_count flop_pattern band_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match $flop_pattern [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "[$inst getName] is already stitched"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [$inst getName] $inst]
  }
  set flops [lsort -integer -index 0 $flops]

  set total [llength $flops]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {($total - $start) / ($chain_count - $chain)}]
    set stripe [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set members [concat \
      [serpentine [lrange $stripe 0 [expr {$half - 1}]] [expr {$band_height * $dbu}] increasing] \
      [serpentine [lrange $stripe $half end] [expr {$band_height * $dbu}] decreasing]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach member $members {
      set inst [lindex $member 3]
      [$inst findITerm SI] connect $previous
      set previous [chain_output_net $inst]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && ![has_loads $old_net]} {
      foreach iterm [$old_net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $old_net
    }
    puts "Scan chain $chain: $length flops"
  }
  remove_unloaded_ties
}

# Orders {x y name inst} entries by bands of y, going north or south, and
# alternately east and west within each band (lsort is a stable sort).
proc serpentine {entries band_height direction} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $entry]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -$direction -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# A flop whose QN is unused still shifts: give it a net of its own.
proc chain_output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}
