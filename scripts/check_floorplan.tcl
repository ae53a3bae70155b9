# Usage: FLOW_SETTINGS=... FLOORPLAN_ODB=... PLACED_ODB=... openroad -exit scripts/check_floorplan.tcl
# openroad passes no arguments to a script, so the three files come from
# the environment.

set inputs {}
foreach variable {FLOW_SETTINGS FLOORPLAN_ODB PLACED_ODB} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL: $variable does not name a readable file"
    exit 2
  }
  lappend inputs $::env($variable)
}
lassign $inputs settings_file floorplan_file placed_file
source $settings_file
foreach name {utilization block_masters scan_keep} {
  if {![info exists $name]} {
    set $name {}
  }
}

set failures 0
proc result {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    puts "FAIL: $file holds no block"
    exit 2
  }
  return $block
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc box_microns {block box} {
  return [list [microns $block [$box xMin]] [microns $block [$box yMin]] \
    [microns $block [$box xMax]] [microns $block [$box yMax]]]
}

proc area_of {block inst} {
  set master [$inst getMaster]
  return [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}

proc overlaps {first second margin} {
  lassign $first left bottom right top
  lassign $second other_left other_bottom other_right other_top
  return [expr {$left < $other_right + $margin && $right > $other_left - $margin &&
                $bottom < $other_top + $margin && $top > $other_bottom - $margin}]
}

proc instances_of {block masters} {
  set found {}
  foreach inst [$block getInsts] {
    if {[lsearch $masters [[$inst getMaster] getName]] >= 0} {
      lappend found [concat [box_microns $block [$inst getBBox]] [list $inst]]
    }
  }
  return [lsort -real -index 0 $found]
}

# TARGETS
# The top routing layer is the specification's, from the locked limits.
set limits [open signoff/$design.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits_text -> required_top_layer]} {
  puts "FAIL: signoff/$design.limits.toml gives no top_layer"
  exit 2
}
result [expr {$max_routing_layer eq $required_top_layer && $min_routing_layer eq "M2"}] \
  "flow routes $min_routing_layer to $max_routing_layer, the specification M1 to $required_top_layer"

# UTILIZATION AND OUTLINE
# Utilization is taken from the floorplan, before placement adds buffers.
set floorplan [open_block $floorplan_file]
lassign [box_microns $floorplan [$floorplan getCoreArea]] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set used 0.0
foreach inst [$floorplan getInsts] {
  set used [expr {$used + [area_of $floorplan $inst]}]
}
set floorplan_utilization [expr {100.0 * $used / $core_area}]
if {$utilization ne ""} {
  result [expr {abs($floorplan_utilization - $utilization) <= $utilization_tolerance}] \
    [format "utilization at floorplan %.1f%% (target %.0f%% +-%.0f)" $floorplan_utilization $utilization $utilization_tolerance]
}

set block [open_block $placed_file]
lassign [box_microns $block [$block getDieArea]] die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set aspect [expr {$die_height / $die_width}]
if {[info exists aspect_limits]} {
  lassign $aspect_limits aspect_low aspect_high
  result [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "outline %.1f x %.1f um, aspect %.2f (limits %s)" $die_width $die_height $aspect $aspect_limits]
}
result [expr {[box_microns $block [$block getCoreArea]] eq [box_microns $floorplan [$floorplan getCoreArea]]}] \
  "placed core equals the floorplan's"

set placed_used 0.0
foreach inst [$block getInsts] {
  set placed_used [expr {$placed_used + [area_of $block $inst]}]
}
puts [format "note: utilization %.1f%% at floorplan, %.1f%% after placement" \
  $floorplan_utilization [expr {100.0 * $placed_used / $core_area}]]

# SRAMS
# The partition's ways stand in a row along the north edge, the top's queue
# banks in a column along the east edge. Each is R0, with its pins and the
# pin gap on its west side.
set srams [instances_of $block $macro_masters]
result [expr {[llength $srams] > 0}] "[llength $srams] SRAMs of $macro_masters"
foreach sram $srams {
  lassign $sram left bottom right top inst
  set name [$inst getName]
  result [expr {[$inst getOrient] eq "R0" && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "$name [$inst getOrient] [$inst getPlacementStatus]"
}
set row_height 0.27
if {$sram_arrangement eq "north_row"} {
  set previous_right $core_left
  foreach sram $srams {
    lassign $sram left bottom right top inst
    set gap [expr {$left - $previous_right}]
    result [expr {$core_top - $top >= 0 && $core_top - $top < $row_height && $gap >= $sram_pin_gap - 0.5}] \
      [format "%s top %.3f um below the core top, pin gap %.2f um" [$inst getName] [expr {$core_top - $top}] $gap]
    set previous_right $right
  }
  result [expr {$core_right - $previous_right < 0.5}] \
    [format "east SRAM %.2f um from the core edge" [expr {$core_right - $previous_right}]]
} else {
  foreach sram $srams {
    lassign $sram left bottom right top inst
    result [expr {$core_right - $right >= 0 && $core_right - $right < 0.5}] \
      [format "%s %.2f um from the east core edge" [$inst getName] [expr {$core_right - $right}]]
  }
}

# PARTITIONS
# The top's cluster: north row R0, south row MX, channels no wider than the
# limit, and nothing but repeaters and clock buffers in the channels.
set partitions [instances_of $block $block_masters]
if {[llength $block_masters]} {
  result [expr {[llength $partitions] == 4}] "[llength $partitions] partitions of $block_masters"
  set middle [expr {($core_bottom + $core_top) / 2}]
  set west_right {}
  set east_left {}
  set south_top {}
  set north_bottom {}
  foreach partition $partitions {
    lassign $partition left bottom right top inst
    set north [expr {($bottom + $top) / 2 > $middle}]
    set wanted [expr {$north ? "R0" : "MX"}]
    result [expr {[$inst getOrient] eq $wanted && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
      "[$inst getName] [$inst getOrient] [$inst getPlacementStatus] in the [expr {$north ? {north} : {south}}] row"
    if {$north} { lappend north_bottom $bottom } else { lappend south_top $top }
    if {($left + $right) / 2 < ($core_left + $core_right) / 2} { lappend west_right $right } else { lappend east_left $left }
  }
  set vertical [expr {[tcl::mathfunc::min {*}$east_left] - [tcl::mathfunc::max {*}$west_right]}]
  set horizontal [expr {[tcl::mathfunc::min {*}$north_bottom] - [tcl::mathfunc::max {*}$south_top]}]
  result [expr {$vertical > 0 && $vertical <= $channel_limit && $horizontal > 0 && $horizontal <= $channel_limit}] \
    [format "channels %.2f um and %.2f um wide (at most %.0f)" $vertical $horizontal $channel_limit]

  set channels [list \
    [list [tcl::mathfunc::max {*}$west_right] $core_bottom [tcl::mathfunc::min {*}$east_left] $core_top] \
    [list [lindex $partitions 0 0] [tcl::mathfunc::max {*}$south_top] [lindex $partitions end 2] [tcl::mathfunc::min {*}$north_bottom]]]
  set logic {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(BUF|INV|HB|TAPCELL|CKINV|CKBUF)} $master]} continue
    set box [box_microns $block [$inst getBBox]]
    foreach channel $channels {
      if {[overlaps $box $channel -0.01]} {
        lappend logic [$inst getName]
        break
      }
    }
  }
  result [expr {[llength $logic] == 0}] "[llength $logic] logic cells in the channels [lrange $logic 0 4]"
}

# KEEP-OUTS
# No cell, tap or buffer may stand within the halo around an SRAM or on a
# partition.
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [box_microns $block [$inst getBBox]]
  foreach sram $srams {
    if {[overlaps $box [lrange $sram 0 3] [expr {$sram_halo - 0.001}]]} {
      lappend intruders [$inst getName]
      break
    }
  }
  foreach partition $partitions {
    if {[overlaps $box [lrange $partition 0 3] -0.001]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside a keep-out [lrange $intruders 0 4]"

# PIN SIDES
proc side_of {block bterm} {
  global die_left die_bottom die_right die_top
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_microns $block $box] left bottom right top
      set layer [[$box getTechLayer] getName]
      if {abs($left - $die_left) < 0.5} {
        lappend sides [list west $layer [expr {($bottom + $top) / 2}]]
      } elseif {abs($right - $die_right) < 0.5} {
        lappend sides [list east $layer [expr {($bottom + $top) / 2}]]
      } elseif {abs($bottom - $die_bottom) < 0.5} {
        lappend sides [list south $layer [expr {($left + $right) / 2}]]
      } elseif {abs($top - $die_top) < 0.5} {
        lappend sides [list north $layer [expr {($left + $right) / 2}]]
      } else {
        lappend sides [list inside $layer 0]
      }
    }
  }
  return $sides
}

# Middle pins stand at the die's middle, or at the foot of the vertical
# channel where the level has one.
set middle_x [expr {($die_left + $die_right) / 2}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box getDY] > [$box getDX]} {
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  }
}

set wrong {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set found [side_of $block $bterm]
  if {$wanted eq "" || [llength $found] != 1} {
    lappend wrong "$name (listed [expr {$wanted eq {} ? {nowhere} : $wanted}], [llength $found] pins)"
    continue
  }
  lassign [lindex $found 0] side layer position
  if {$side ne $wanted || $layer ne [dict get $side_layers $wanted]} {
    lappend wrong "$name on $side $layer"
  } elseif {$south_half_sides ne "" && $side in $south_half_sides && $position > ($die_bottom + $die_top) / 2} {
    lappend wrong [format "%s at y %.1f, north of the middle" $name $position]
  } elseif {$name in $middle_pins && abs($position - $middle_x) > 3} {
    lappend wrong [format "%s at x %.1f, away from the middle" $name $position]
  }
}
result [expr {[llength $wrong] == 0}] "$signal_ports signal pins on their sides [lrange $wrong 0 5]"

# ROUTING LAYERS
# Nothing may lie above the top routing layer but the supply pins' layer.
set tech [[$block getDataBase] getTech]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $highest}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getRoutingLevel] > $limit} {
        lappend above "[$net getName] [$layer getName]"
      }
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        lappend supply_pins "[$bterm getName] [$layer getName]"
      } elseif {[$layer getRoutingLevel] > $highest} {
        lappend above "[$bterm getName] [$layer getName]"
      }
    }
  }
}
result [expr {[llength $above] == 0}] "no signal above $max_routing_layer, no supply above $supply_pin_layer [lrange [lsort -unique $above] 0 4]"
set supply_pins [lsort -unique $supply_pins]
result [expr {$supply_pins eq [list "VDD $supply_pin_layer" "VSS $supply_pin_layer"]}] "supply pins $supply_pins"

# SCAN CHAINS
# A chain is traced from its scan_in port through SI pins, passing buffers
# and inverters that repair may have put on the way.
proc is_repeater {inst} {
  set master [$inst getMaster]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![string match TIE* [$master getName]]}]
}

proc next_stages {net} {
  global scan_flop_masters
  set found {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match [lindex $scan_flop_masters 0] [[$inst getMaster] getName]]} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match [lindex $scan_flop_masters 0] $master]} {
    dict set flops $inst 0
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    set kept 0
    foreach pattern $scan_keep {
      if {[string match $pattern $name]} {
        set kept 1
      }
    }
    if {!$kept} {
      lappend plain $name
    }
  }
}
result [expr {[llength $plain] == 0}] "[llength $plain] flops outside the scan chains that should be on one [lrange $plain 0 4]"

set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  while 1 {
    set stages [next_stages $net]
    set flop_stages [lsearch -all -inline -index 0 $stages flop]
    set port_stages [lsearch -all -inline -index 0 $stages port]
    if {[llength $flop_stages] == 1 && [llength $port_stages] == 0} {
      set inst [lindex $flop_stages 0 1]
      if {[dict get $flops $inst]} {
        lappend broken "chain $chain loops at [$inst getName]"
        break
      }
      dict set flops $inst 1
      incr length
      set net [[$inst findITerm QN] getNet]
      continue
    }
    if {[llength $flop_stages] == 0 && $port_stages eq [list [list port "scan_out\[$chain\]"]]} {
      break
    }
    lappend broken "chain $chain forks or ends after $length flops ([llength $flop_stages] SI loads, ports [lsort -unique [lmap stage $port_stages {lindex $stage 1}]])"
    break
  }
  lappend lengths $length
}
set unchained 0
dict for {inst chained} $flops {
  if {!$chained} { incr unchained }
}
result [expr {[llength $broken] == 0}] "$scan_chains chains traced from scan_in to scan_out [lrange $broken 0 3]"
result [expr {$unchained == 0}] "$unchained scan flops on no chain"
set longest [tcl::mathfunc::max 0 {*}$lengths]
set shortest [tcl::mathfunc::min $longest {*}$lengths]
result [expr {[llength $lengths] == $scan_chains && $longest - $shortest <= 1}] "chain lengths $lengths"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
