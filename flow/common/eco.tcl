source flow/common/platform.tcl
source flow/common/clock.tcl
source $::env(FLOW_SETTINGS)
source [file dirname $::env(FLOW_SETTINGS)]/clock_route.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $::env(STAGE_REPORTS)
file mkdir $report_dir
# The second session (eco_route.tcl) runs only on a database that this one
# writes in full below.
file delete -force $build_dir/5_3_eco_global.odb

load_libraries $flavours $macro_masters $block_views
read_db $build_dir/5_2_route.odb
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]

# CLONE NAMES
# The clock-tree stage cloned two of the top's clock gates under
# names such as clone_1_u_east/_986_ and clonenet_1_u_east/_490_. The flow's
# SPEF reader takes the '/' for a hierarchy divider and finds no such nets,
# so this stage saw no wire on them, and the gate's six flops reached
# 62.9 ps of clock slew at TT. Such names lose the '/'.
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string match clone* $name] && [string first / $name] >= 0} {
    $object rename [string map {/ _} $name]
    puts "ECO: $name renamed [$object getName]"
  }
}

# PARASITICS
# The routed wires are extracted, so that repair sees about what sign-off
# sees. Global routing reads the guides that the detailed router saved.
# The SPEF is read before the constraints, as sign-off does, because the
# port budgets count from the mean clock arrival at the registers, and
# without wires another register is nearest the mean (at the top the
# reference of slowpath_ready moved by 26 ps).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco_input.spef
set_parasitic_model
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_eco_input.spef
}
set ::clock_tree_built 1
read_constraints $flow_sdc
report_stage 5_3_eco_input none

# CLOCK GATE DRIVE
# A clock gate that drives a few flops without a tree (an ICGx1 and six
# flops at the top) reached 67 ps of clock slew at TT against 60. A gate
# whose output slew at SS is over 70 ps is sized up below.
set weak_gates {}
foreach cell [get_cells -filter "ref_name =~ ICGx1_*" *] {
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  if {[get_property $pin slew_max] > 70} {
    lappend weak_gates [sta::sta_to_db_inst $cell]
  }
}

# CLOCK LEAF SPLITS
# A leaf clock net whose wire, not its driver, sets the slew stays slow
# when the driver is sized up: at the top a BUFx12f on 17 bank registers
# read 61.4 ps at TT and 63.8 ps at SS against 60 ps. Such a net gets a
# second buffer of the same size on the same input, which takes the half of
# the registers farther from the first, along the net's longer side, and
# stands at their centre. Both halves keep one buffer stage, so their
# latency changes by the few ps that the smaller loads give.
# A pin's slew at SS is never below its slew at TT, so the limit is applied
# at SS, the corner that repair loads. It stands 10 ps under sign-off's
# 60 ps because the route session routes every net again: a west-strip
# leaf of nine registers (net4839) passed here and read 76.7 ps at SS and
# 66.8 ps at TT after the final route, with 16% more wire capacitance.
set clock_slew_limit 50.0
proc slow_clock_leaves {limit} {
  set drivers {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} continue
    # The SRAMs' clock pins are the macros' own (sign-off's clock slew
    # figure is the registers'), and the partition's widest reads 63.5 ps
    # at SS where its registers stay under 45.
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      puts "ECO: [get_full_name $pin] is over $limit ps behind [[$inst getMaster] getName], not split"
      continue
    }
    if {[lsearch -exact $drivers $inst] < 0} {
      lappend drivers $inst
    }
  }
  return $drivers
}

proc split_clock_leaf {driver} {
  set block [ord::get_db_block]
  set out_net [[$driver findITerm Y] getNet]
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list $x $y $iterm]
  }
  # A leaf with one register has nothing to share out.
  if {[llength $sinks] < 2} {
    puts "ECO: clock net [$out_net getName] not split, [llength $sinks] register"
    return
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  lassign [$driver getLocation] driver_x driver_y
  set driver_position [expr {$axis == 0 ? $driver_x : $driver_y}]
  set sinks [lsort -integer -index $axis $sinks]
  # The half whose end lies farther from the driver moves.
  set low [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
  set high [lrange $sinks [expr {[llength $sinks] / 2}] end]
  if {abs([lindex $low 0 $axis] - $driver_position) > abs([lindex $high end $axis] - $driver_position)} {
    set moved $low
  } else {
    set moved $high
  }
  # The flow's SPEF reader takes a '/' for a hierarchy divider, so the new
  # names are flat.
  set name [string map {/ _ [ _ ] _ . _ \\ ""} [$driver getName]]_split
  set clone [odb::dbInst_create $block [$driver getMaster] $name]
  set clone_net [odb::dbNet_create $block ${name}_net]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  set sum_x 0
  set sum_y 0
  foreach sink $moved {
    lassign $sink x y iterm
    $iterm disconnect
    $iterm connect $clone_net
    incr sum_x $x
    incr sum_y $y
  }
  $clone setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $clone setPlacementStatus PLACED
  puts "ECO: clock net [$out_net getName] split, [llength $moved] of [llength $sinks] registers to $name"
}
set slow_leaves [slow_clock_leaves $clock_slew_limit]

# EARLY CLOCK LEAVES
# The clock-tree stage balances its branches on placement estimates. On
# the top's extracted first route, four leaves that clock-net repair had
# given a repeater of their own read 52 to 75 ps before the registers' mean
# at SS: among them wire4416, whose eleven registers include three port
# registers that then read 69.9 ps of port skew at SS against 50 ps. A
# leaf buffer whose registers all arrive more than this before the mean
# gets a chain of the level's delay cells at its input, as the clock-tree
# stage's branch balance does, one stage for each stage estimate of the
# gap. Late leaves are left alone; a delay can't make them earlier.
set early_leaf_limit 40.0
proc early_clock_leaves {limit stage_estimate skip} {
  set arrival [dict create]
  set sum 0.0
  dict for {pin corners} [dict get [::clock_arrival::latencies $skip] clk] {
    set value [expr {[dict get $corners slow] * 1e12}]
    dict set arrival [sta::sta_to_db_pin $pin] $value
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [dict size $arrival]}]
  set leaves {}
  set seen [dict create]
  dict for {iterm value} $arrival {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $seen $inst] || ![string match BUF* [[$inst getMaster] getName]]} continue
    dict set seen $inst 1
    set latest -1e9
    set sinks 0
    set leaf 1
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {![dict exists $arrival $load]} {
        set leaf 0
        break
      }
      set latest [expr {max($latest, [dict get $arrival $load])}]
      incr sinks
    }
    if {!$leaf || $latest >= $mean - $limit} continue
    set stages [expr {max(1, int(round(($mean - $latest) / $stage_estimate)))}]
    puts [format "ECO: clock leaf %s, %d registers at %.1f ps at the latest against a mean of %.1f ps at SS, %d delay stages" \
      [$inst getName] $sinks $latest $mean $stages]
    lappend leaves [list $inst $stages]
  }
  return $leaves
}
set early_leaves {}
if {[info exists clock_balance_percentile]} {
  set early_leaves [early_clock_leaves $early_leaf_limit $delay_stage_estimate [concat $macro_masters $block_masters]]
}

# LATE CLOCK LEAVES
# Clock-net repair in the clock-tree stage put repeaters on long leaf
# wires. On the top's first route, two pairs of bank registers sat two
# repeaters behind their bank's leaf buffer (wire4386 behind
# max_length4387, and wire4388 behind max_length4389) and arrived 70 to
# 75 ps after the mean at SS; two of them are port registers and read
# 75.4 ps of port skew at SS against 50 ps. Where every register of a leaf
# arrives more than the port-skew limit after the mean and its driver is
# such a repeater, the chain is cut to one buffer beside the registers,
# fed from the net above it, which the leaf buffer drives (see
# bypass_clock_repeaters). Leaves from
# 30 to 35 ps late sit behind chains of three and four repeaters from
# the upper tree, and moving them made them far too early (hold -85.6 ps
# at FF in a first start), so they stay.
set late_leaf_limit 50.0
proc late_clock_leaves {limit skip} {
  set arrival [dict create]
  set sum 0.0
  dict for {pin corners} [dict get [::clock_arrival::latencies $skip] clk] {
    set value [expr {[dict get $corners slow] * 1e12}]
    dict set arrival [sta::sta_to_db_pin $pin] $value
    dict set sta_pin [sta::sta_to_db_pin $pin] $pin
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [dict size $arrival]}]
  set leaves {}
  set seen [dict create]
  dict for {iterm value} $arrival {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set earliest 1e9
    set sinks {}
    set leaf 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {![dict exists $arrival $load]} {
        set leaf 0
        break
      }
      set earliest [expr {min($earliest, [dict get $arrival $load])}]
      lappend sinks $load
    }
    if {!$leaf || $earliest <= $mean + $limit} continue
    # Up the chain of the resizer's repeaters (wire*, max_length*), which
    # the tree's own buffers (clkbuf*) never are.
    set repeaters {}
    set upper $net
    while 1 {
      set driver [$upper getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![regexp {^(wire|max_length)[0-9]+$} [$inst getName]]} break
      # Above the leaf, a repeater whose net has other loads stays.
      if {[llength $repeaters] && [llength [lsearch -all -inline -not [lmap iterm [$upper getITerms] {$iterm isInputSignal}] 0]] > 1} break
      lappend repeaters $inst
      set upper [[$inst findITerm A] getNet]
    }
    if {![llength $repeaters]} {
      puts [format "ECO: clock net %s, %d registers from %.1f ps against a mean of %.1f ps at SS, no repeater chain to remove" \
        [$net getName] [llength $sinks] $earliest $mean]
      continue
    }
    puts [format "ECO: clock net %s, %d registers from %.1f ps against a mean of %.1f ps at SS, %s kept beside them on %s, %s removed" \
      [$net getName] [llength $sinks] $earliest $mean [[lindex $repeaters 0] getName] [$upper getName] [lmap inst [lrange $repeaters 1 end] {$inst getName}]]
    lappend leaves [list $sinks $upper $repeaters [lmap iterm $sinks {dict get $sta_pin $iterm}]]
  }
  return $leaves
}

# The registers keep one buffer: the repeater that drove them goes to their
# centre and takes its input from the net above the chain, and the rest of
# the chain goes. Moved onto the leaf buffer's net itself, as before, the
# eleven registers of the changed top's late leaf (net4754, behind wire4758,
# wire4759 and wire4760) hung on a trunk net far from them and read 410 ps
# of clock slew at SS in its final stage (runs/top-route-11.rst), while
# this stage had read 11.6 ps on the first route's wires, which did not
# reach them yet.
proc bypass_clock_repeaters {sinks upper repeaters {pins {}}} {
  set kept [lindex $repeaters 0]
  set input [$kept findITerm A]
  set old_net [$input getNet]
  $input disconnect
  $input connect $upper
  # A split leaf's second buffer shares the kept one's input and goes with
  # it: left behind, wire4469_split sat on a net whose only driver was
  # removed below, and its five registers had no clock.
  if {$old_net ne "NULL"} {
    foreach sibling [$old_net getITerms] {
      if {![$sibling isInputSignal]} continue
      $sibling disconnect
      $sibling connect $upper
    }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  $kept setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $kept setPlacementStatus PLACED
  lappend ::moved_clock_repeaters $kept
  foreach inst [lrange $repeaters 1 end] {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}
set late_leaves {}
set moved_clock_repeaters {}
if {[info exists clock_balance_percentile]} {
  set late_leaves [late_clock_leaves $late_leaf_limit [concat $macro_masters $block_masters]]
}

# LATE CLOCK GATES
# A clock gate's own subtree is a tree of its own for the clock-tree stage,
# whose input is one sink of the register tree. On the top's first route
# (the build of runs/top-route-11.rst) the crossbar gate
# u_east/u_crossbar/_1476_, an ICGx1 at the east strip, took its clock from
# a leaf buffer 200 um to the west through five of clock-net repair's
# repeaters (max_length4701, wire4785, wire4784, wire4700, wire4783), and
# its 19 registers arrived 203 ps after the mean at SS; its sibling gates
# beside it, fed by clkbuf_leaf_9_clock_registers 3 um away, read 28 ps
# before the mean. A skid register of that leaf read 149.5 ps of port skew
# at SS against 50 ps in sign-off. No late-leaf bypass reaches it, since
# the leaf nets under the gate are driven by its subtree's own buffers.
# Where every register under a gate arrives more than the late-leaf limit
# after the mean and a chain of such repeaters feeds the gate, the gate's
# clock input moves to the net of the register tree within the given
# radius that a buffer of the tree drives and whose arrival at SS brings
# the gate's registers nearest the mean (the gate's input arrival less the
# net's driver arrival, taken off the registers' arrivals), and the chain
# goes. A net between clock-net repair's repeaters is no candidate: the
# stage's estimate put the gate's registers 10 ps after the mean behind
# wire4775, and on the global routes they read 70 ps after it, since the
# arrival on such a net rests on its long wire. Fed from
# clkbuf_leaf_9_clock_registers, 3 um away, they read 31 ps before the
# mean on the global routes, as the sibling gates do.
proc pin_clock_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return {}
  }
  expr {[dict get $times clk slow] * 1e12}
}

proc gated_clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[gated_clock_sinks $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc late_clock_gates {limit skip radius} {
  set block [ord::get_db_block]
  set arrival [dict create]
  set sum 0.0
  dict for {pin corners} [dict get [::clock_arrival::latencies $skip] clk] {
    set value [expr {[dict get $corners slow] * 1e12}]
    dict set arrival [sta::sta_to_db_pin $pin] $value
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [dict size $arrival]}]
  set reach [expr {int($radius * [$block getDbUnitsPerMicron])}]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set input [[$inst findITerm CLK] getNet]
    if {$gated eq "NULL" || $input eq "NULL"} continue
    set values {}
    set leaf 1
    foreach iterm [gated_clock_sinks $gated] {
      if {![dict exists $arrival $iterm]} {
        set leaf 0
        break
      }
      lappend values [dict get $arrival $iterm]
    }
    if {!$leaf || ![llength $values]} continue
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    if {$earliest <= $mean + $limit} continue
    set repeaters {}
    set chain_nets [list [$input getName]]
    set upper $input
    while 1 {
      set driver [$upper getFirstOutput]
      if {$driver eq "NULL"} break
      set repeater [$driver getInst]
      if {![regexp {(^|/)(wire|max_length)[0-9]+$} [$repeater getName]]} break
      if {[llength [lsearch -all -inline -not [lmap iterm [$upper getITerms] {$iterm isInputSignal}] 0]] > 1} break
      lappend repeaters $repeater
      set upper [[$repeater findITerm A] getNet]
      lappend chain_nets [$upper getName]
    }
    if {![llength $repeaters]} {
      puts [format "ECO: clock gate %s, %d registers from %.1f ps against a mean of %.1f ps at SS, no repeater chain at its input" \
        [$inst getName] [llength $values] $earliest $mean]
      continue
    }
    set root $input
    while {[driver_input_net $root] ne "NULL"} {
      set root [driver_input_net $root]
    }
    set gate_arrival [pin_clock_arrival [get_pins [$inst getName]/CLK]]
    lassign [$inst getLocation] gate_x gate_y
    set middle [expr {($earliest + $latest) / 2}]
    set best {}
    foreach net [clock_network_nets] {
      if {[$net getName] in $chain_nets} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {(^|/)clkbuf} [[$driver getInst] getName]]} continue
      set distance 1e12
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        set distance [expr {min($distance, abs($x - $gate_x) + abs($y - $gate_y))}]
      }
      if {$distance > $reach || ![grows_from $net [$root getName]]} continue
      set net_arrival [pin_clock_arrival [get_pins [[$driver getInst] getName]/Y]]
      if {$net_arrival eq ""} continue
      set moved [expr {$middle - ($gate_arrival - $net_arrival)}]
      if {![llength $best] || abs($moved - $mean) < abs([lindex $best 1] - $mean)} {
        set best [list $net $moved]
      }
    }
    if {![llength $best] || abs([lindex $best 1] - $mean) > $limit} {
      puts [format "ECO: clock gate %s, %d registers from %.1f ps against a mean of %.1f ps at SS, no net of the register tree within %.0f um brings them within %.0f ps" \
        [$inst getName] [llength $values] $earliest $mean $radius $limit]
      continue
    }
    puts [format "ECO: clock gate %s, %d registers from %.1f to %.1f ps against a mean of %.1f ps at SS, clock input moved to %s (about %.1f ps at their middle), %s removed" \
      [$inst getName] [llength $values] $earliest $latest $mean [[lindex $best 0] getName] [lindex $best 1] [lmap repeater $repeaters {$repeater getName}]]
    lappend gates [list $inst [lindex $best 0] $repeaters]
  }
  return $gates
}

proc feed_clock_gate {inst net repeaters} {
  set input [$inst findITerm CLK]
  $input disconnect
  $input connect $net
  foreach repeater $repeaters {
    set output [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
}
set late_gates {}
set late_gate_radius 30.0
if {[info exists clock_balance_percentile]} {
  set late_gates [late_clock_gates $late_leaf_limit [concat $macro_masters $block_masters] $late_gate_radius]
}

# SCAN OUTPUT GATES
# At the top every own register lies in the west or east strip, so each of
# its own chains ends on a strip register whose path to its scan_out pin at
# the foot of the vertical channel crosses a partition (125 um, where repair
# can place no repeater). In functional mode that register's QN, which also
# feeds the function, reached scan_out[2] 57.6 ps late against the 500 ps
# budget. A scan output means something only in test, so an AND with
# scan_mode beside the pin's buffer holds it at 0 in the functional and BIST
# modes, as the RTL's tie does, and passes the chain in test. The outputs of
# the partitions' chains get the same gate, since the path from a
# partition's last register to scan_out[9] read -20.5 ps at SS after repair.
# A level without a scan_mode port (the partition) has nothing to gate.
proc scan_output_source {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc ungated_scan_outputs {} {
  set block [ord::get_db_block]
  if {[$block findBTerm scan_mode] eq "NULL"} {
    return {}
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set source [scan_output_source [$bterm getNet]]
    if {$source eq "NULL"} continue
    if {[string match SDFH* [[$source getMaster] getName]] || [[$source getMaster] isBlock]} {
      lappend ports $bterm
    }
  }
  return $ports
}

# The AND goes between the port's output buffer and its input net, beside
# the buffer. Its second input takes scan_mode behind the input buffer.
proc gate_scan_outputs {ports} {
  if {![llength $ports]} {
    return
  }
  set block [ord::get_db_block]
  set mode_net [[$block findBTerm scan_mode] getNet]
  foreach iterm [$mode_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set mode_net [[$inst findITerm Y] getNet]
    }
  }
  set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  foreach bterm $ports {
    set port_net [$bterm getNet]
    set buffer NULL
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "[$bterm getName] has no output buffer"
    }
    set index [string map {scan_out "" \[ "" \] ""} [$bterm getName]]
    set buffer_input [$buffer findITerm A]
    set data_net [$buffer_input getNet]
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
    set gated_net [odb::dbNet_create $block scan_out_gated_$index]
    $buffer_input disconnect
    [$gate findITerm A] connect $data_net
    [$gate findITerm B] connect $mode_net
    [$gate findITerm Y] connect $gated_net
    $buffer_input connect $gated_net
    lassign [$buffer getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "ECO: [$bterm getName] gated with scan_mode at [$gate getName]"
  }
}
set scan_outputs [ungated_scan_outputs]

# UNLOADED BUFFERS AND FAR TIES
# Scan stitching left four BUFx2 at the top that drive nothing, on a net
# from a tie cell 170 um away in the west strip, whose wire read 417 ps of
# slew at SS. Such buffers are removed; the clock tree's dummy loads stay,
# since they balance its branches. A load more than 20 um from its tie
# gets a tie of its own beside it.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set clock_nets [dict create]
  foreach net [clock_network_nets] {
    dict set clock_nets [$net getName] 1
  }
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isFixed]} continue
      set input_net [[$inst findITerm A] getNet]
      if {$input_net ne "NULL" && [dict exists $clock_nets [$input_net getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      puts "ECO: [$inst getName] ([[$inst getMaster] getName]) drives nothing, removed"
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

proc split_far_ties {max_distance} {
  set block [ord::get_db_block]
  set limit [expr {int($max_distance * [$block getDbUnitsPerMicron])}]
  set new_ties {}
  foreach tie [$block getInsts] {
    if {![string match TIE* [[$tie getMaster] getName]]} continue
    foreach output [$tie getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} continue
      lassign [$tie getLocation] tie_x tie_y
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $tie_x) + abs($y - $tie_y) <= $limit} continue
        set index [incr ::split_tie_count]
        set new_tie [odb::dbInst_create $block [$tie getMaster] split_tie_$index]
        set new_net [odb::dbNet_create $block split_tie_${index}_net]
        $iterm disconnect
        $iterm connect $new_net
        [$new_tie findITerm [[$output getMTerm] getName]] connect $new_net
        $new_tie setLocation $x $y
        $new_tie setPlacementStatus PLACED
        lappend new_ties $new_tie
        puts "ECO: [[$iterm getInst] getName] takes [$new_tie getName] in place of [$tie getName]"
      }
    }
  }
  return $new_ties
}

# A level that meets setup at SS and hold at FF on its extracted wires, by
# the 0.9 ps that sign-off's extraction read below ours on the partition's
# worst hold path and a little more, is written unchanged. The route after
# any repair takes about as long as the first one.
set extraction_margin 2.0

# FIRST ROUTE MARKERS
# A first route that was stopped early, or that ended with markers, is
# never kept: the level is routed again below even without repair.
set first_route_markers -1
if {[file exists $report_dir/5_2_route_drc.rpt]} {
  set report [open $report_dir/5_2_route_drc.rpt]
  set first_route_markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "ECO: first route markers $first_route_markers (-1: no report)"
set first_route_clean [expr {$first_route_markers == 0}]

set worst_setup [sta::worst_slack -corner slow -max]
set worst_hold [sta::worst_slack -corner fast -min]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts [format "ECO: setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance misses, %d weak clock gates, %d slow clock leaves, %d early and %d late clock leaves, %d late clock gates, %d ungated scan outputs before repair" \
  $worst_setup $worst_hold $slew_misses $capacitance_misses [llength $weak_gates] [llength $slow_leaves] [llength $early_leaves] [llength $late_leaves] [llength $late_gates] [llength $scan_outputs]]
# The routed database is copied, not written again, because extraction
# drops the router's patches (4,919 V1 enclosure markers at sign-off).
if {$first_route_clean && $worst_setup >= $extraction_margin && $worst_hold >= $extraction_margin && $slew_misses == 0 && $capacitance_misses == 0 && ![llength $weak_gates] && ![llength $slow_leaves] && ![llength $early_leaves] && ![llength $late_leaves] && ![llength $late_gates] && ![llength $scan_outputs]} {
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
  file mtime $build_dir/5_3_eco.odb [clock seconds]
  exit
}

# REPAIR
# Each cell's master is noted first, so that new and resized cells can be
# told from the rest afterwards.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
gate_scan_outputs $scan_outputs
foreach driver $slow_leaves {
  split_clock_leaf $driver
}
# The chains take names after the clock-tree stage's last one.
set ::clock_delay_count 0
foreach inst [$block getInsts] {
  if {[regexp {^clockdelay_([0-9]+)$} [$inst getName] -> index]} {
    set ::clock_delay_count [expr {max($::clock_delay_count, $index)}]
  }
}
foreach entry $early_leaves {
  lassign $entry inst stages
  insert_delay_chain [$inst findITerm A] $stages [[ord::get_db] findMaster $delay_buffer_cell]
}
foreach entry $late_leaves {
  bypass_clock_repeaters {*}$entry
}
foreach entry $late_gates {
  feed_clock_gate {*}$entry
}
foreach inst $weak_gates {
  $inst swapMaster [[ord::get_db] findMaster [string map {ICGx1_ ICGx3_} [[$inst getMaster] getName]]]
}

# New and changed nets need an estimate of their wires. Without one, repair
# timed every net that it made as wireless (EST-0027, "using wire load
# models"): at the top, the hold buffers that it put on slowpath_ready's
# net read met after repair, and the path read -39.2 ps at SS after the
# reroute. So every net is estimated now, after the edits above, and the
# extraction is read over the estimate again, net by net; what repair
# touches is estimated anew. The nets that the edits changed keep their
# extracted wires without the moved pins (STA-1651 warnings), and the new
# nets keep their estimates. Estimating before those edits made repair
# stop (EST-0104, inconsistent parasitics state) in a probe on the
# partition; estimating after them did not.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_eco_input.spef
}
puts [format "ECO: setup %.1f ps at SS and hold %.1f ps at FF after the clock and scan edits" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
if {[llength $late_gates]} {
  set arrival [dict create]
  set sum 0.0
  dict for {pin corners} [dict get [::clock_arrival::latencies [concat $macro_masters $block_masters]] clk] {
    set value [expr {[dict get $corners slow] * 1e12}]
    dict set arrival [sta::sta_to_db_pin $pin] $value
    set sum [expr {$sum + $value}]
  }
  foreach entry $late_gates {
    set values {}
    foreach iterm [gated_clock_sinks [[[lindex $entry 0] findITerm GCLK] getNet]] {
      if {[dict exists $arrival $iterm]} {
        lappend values [dict get $arrival $iterm]
      }
    }
    puts [format "ECO: clock gate %s after the move, %d registers from %.1f to %.1f ps against a mean of %.1f ps at SS" \
      [[lindex $entry 0] getName] [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [dict size $arrival]}]]
  }
}
foreach entry $late_leaves {
  foreach pin [lindex $entry 3] {
    puts [format "ECO: clock pin %s after the bypass, %.1f ps of slew at SS" [get_full_name $pin] [get_property $pin slew_max]]
  }
}

# Slew and capacitance are repaired on the extracted wires as well, because
# the repeaters that repair put over the partitions on global routes were
# moved off them, leaving long wires undriven (142 slew misses at SS).
# Repair runs outside an incremental global route, since the level is
# routed globally again from the start below.
# A repeater that repair_design cannot legalize over a partition ends it
# part-way (DPL-0036), so the repeaters are moved off and it runs again.
protect_clock_nets 1
set design_rounds 0
while {[catch {repair_design {*}$route_repair_options} message]} {
  if {![string match *DPL-0036* $message] || [incr design_rounds] == 5} {
    error "repair_design: $message"
  }
  puts "ECO: repair_design stopped by DPL-0036, round $design_rounds"
  move_off_partitions
  detailed_placement
}
repair_timing -setup -repair_tns 100 -max_utilization $repair_max_utilization {*}$setup_repair_options
repair_timing -hold {*}$eco_hold_options -max_utilization $repair_max_utilization
# Setup again, since hold buffers on a shared net can slow a branch that
# had met setup.
repair_timing -setup -repair_tns 100 -max_utilization $repair_max_utilization {*}$setup_repair_options
protect_clock_nets 0

# HOLD BUFFERS ON SETUP PATHS
# Hold repair puts its buffers where it finds room for them, which can be
# a net that a setup-critical branch shares. At the top, slowpath_ready
# missed hold by 5.1 ps at FF at the slow path's output skid register
# (clocked 62 ps after the mean), and repair put three buffers on the
# port's net ahead of the gate where the path splits, so the branch to the
# slow path's clock-gate enables (clocked 156 ps before the mean) took
# them too and went from +95.8 ps at SS on the first route to -18.2 ps on
# the final one. A buffer of this stage's hold repair on a path under the
# setup margin is taken out, and the nets of that path are kept from the
# hold repair that follows the slew step below, so that the hold miss is
# mended on the branch that has it.
set setup_margin 0.0
if {[dict exists $eco_hold_options -setup_margin]} {
  set setup_margin [dict get $eco_hold_options -setup_margin]
}
proc hold_buffers_on_setup_paths {margin masters} {
  set buffers [dict create]
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set path_nets {}
    set path_buffers {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend path_nets [$iterm getNet]
      set inst [$iterm getInst]
      if {![dict exists $masters [$inst getName]] && [string match hold* [$inst getName]]} {
        lappend path_buffers $inst
      }
    }
    if {![llength $path_buffers]} continue
    puts [format "ECO: %s, %.1f ps at SS, passes hold buffers %s" [get_full_name [get_property $path_end endpoint]] \
      [get_property $path_end slack] [lsort -unique [lmap inst $path_buffers {$inst getName}]]]
    foreach inst $path_buffers {
      dict set buffers [$inst getName] $inst
    }
    foreach net $path_nets {
      dict set nets [$net getName] $net
    }
  }
  return [list [dict values $buffers] [dict values $nets]]
}

proc remove_hold_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$output_net getBTerms]]} {
    puts "ECO: [$inst getName] drives a port, kept"
    return 0
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  return 1
}
lassign [hold_buffers_on_setup_paths $setup_margin $masters] setup_hold_buffers setup_path_nets
set removed_hold_buffers 0
foreach inst $setup_hold_buffers {
  incr removed_hold_buffers [remove_hold_buffer $inst]
}
puts "ECO: $removed_hold_buffers hold buffers taken off setup paths, [llength $setup_path_nets] nets kept from the next hold repair"

# The repeaters over the partitions are moved off first, and the nets
# still slow behind them get strong drivers (see strengthen_slow_drivers).
if {$eco_slew_target > 0} {
  move_off_partitions
  remove_unloaded_buffers
  split_far_ties 20.0
  estimate_parasitics -placement
  strengthen_slow_drivers $eco_slew_target
}

# HOLD AFTER THE SLEW STEP
# A strong driver speeds up every path through its net. At the top two
# scan hops into the slow path (u_header_store entry registers to
# skid SI pins) behind slew_buffer_33 and slew_buffer_30 (BUFx12f), which
# the slew step had added after hold repair, missed hold by 5.1 ps at FF
# after the route. Hold is repaired once more on the changed netlist, with
# the extraction read over the estimates as above.
if {$eco_slew_target > 0 || [llength $setup_path_nets]} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_3_eco_input.spef
  }
  foreach net $setup_path_nets {
    $net setDoNotTouch 1
  }
  protect_clock_nets 1
  repair_timing -hold {*}$eco_hold_options -max_utilization $repair_max_utilization
  protect_clock_nets 0
  foreach net $setup_path_nets {
    $net setDoNotTouch 0
  }
  puts [format "ECO: setup %.1f ps at SS and hold %.1f ps at FF after the second hold repair" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
# A kept clock repeater that the late-leaf step moved is legalized with them.
foreach inst $moved_clock_repeaters {
  if {[lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] new, resized or moved cells"
if {$first_route_clean && ![llength $changed]} {
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
  file mtime $build_dir/5_3_eco.odb [clock seconds]
  exit
}

# PLACEMENT
# A firm cell that repair sized up may no longer fit where the floorplan
# put it: two of the top's vertical-channel repeaters, BUFx4f made BUFx12f,
# reached past the row's end over its end cap. Such cells are legalized
# with the new ones and made firm again.
set unfirmed {}
foreach inst $changed {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend unfirmed $inst
  }
}
puts "ECO: [llength $unfirmed] resized firm cells legalized"

# Cells that repair left alone are locked, so that legalization moves only
# the new and resized ones, and their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $changed $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
move_off_partitions
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $unfirmed {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# ROUTING
# The detailed router routes every net again in a new session, over any
# wires left in place (101,500 violations in its first pass on the
# partition), so every signal wire is removed, and the level is routed
# globally again from the start, as in the global-route stage (under two
# minutes at the top). An incremental route around repair gave one net at
# the top (scan_out_gated_2, from a new scan-out gate to the output buffer
# 0.3 um away) no guides, and the detailed router skipped it without a
# word; a full global route of that database gave it guides.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      incr rerouted
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $rerouted pins on changed cells"
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_3_eco_congestion.rpt

# SLEW ON GLOBAL ROUTES
# The drivers above were strengthened on placement estimates, which run
# each net straight. At the top, wire6114, a BUFx2 that repair had put
# over a partition and that was moved off it into the vertical channel,
# drove net6110 to the west strip; its placement estimate read under
# 250 ps, but its route runs round the partition through the channels on
# M2 and M3 (8.1 kOhm), and sign-off read 722 ps at SS. Two kinds of slow
# net were left after sizing weak drivers on the global routes at 300 ps
# (15 pins over 320 ps at SS in sign-off):
# - a weak inverter in the west strip driving a partition pin about 135 um
#   away round a partition (_2033_, an INVx2, 379 ps at its own output);
# - a strong driver on a long wire, whose far end is slow from the wire's
#   own resistance (place3194, a BUFx12f at 22 ps, and 387 ps 183 um away
#   along the horizontal channel).
# So on the global routes, a net with a pin over this limit, an output pin
# too, gets a strong driver if its driver is a small buffer or inverter,
# and a load over this limit more than 60 um from its driver gets a
# repeater halfway to its loads, moved off any partition into the
# channels. A hold buffer is not sized, being there for its delay, and no
# net whose loads have less than 20 ps of hold slack is changed.
set route_slew_limit 260.0
set route_repeat_distance 60.0
set route_hold_guard 20.0
# The repeater's spot is taken on the net's own global route. Looked for
# along straight L-shaped lines, it found no place off the partitions for
# 16 nets of the top's build of the bist_mode-edge RTL: a net from the
# vertical channel to the west strip at the south partitions' mid-height
# runs straight across the south-west partition, while its route goes round
# it through the horizontal channel (wire4540/A, 126 um apart and about
# 230 um of route, 549 ps at SS in sign-off). So the guides are walked from
# the driver to the farthest moved load, and the repeater stands on the
# guide nearest to half that distance that lies in the core off every
# partition, within a quarter of the length of the middle.
# With no such guide the net gets no repeater.
proc route_repeater_spot {net driver_x driver_y load_points} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # A guide can run a hundred um along a channel, so each is cut into
  # pieces of at most 5 um, and the pieces' centres are the candidates.
  set piece [expr {5 * [$block getDbUnitsPerMicron]}]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set right [$box xMax]
    set top [$box yMax]
    if {$right - $left >= $top - $bottom} {
      set count [expr {max(1, int(ceil(($right - $left) / double($piece))))}]
      for {set index 0} {$index < $count} {incr index} {
        lappend guides [list [expr {$left + ($right - $left) * $index / $count}] $bottom \
          [expr {$left + ($right - $left) * ($index + 1) / $count}] $top]
      }
    } else {
      set count [expr {max(1, int(ceil(($top - $bottom) / double($piece))))}]
      for {set index 0} {$index < $count} {incr index} {
        lappend guides [list $left [expr {$bottom + ($top - $bottom) * $index / $count}] \
          $right [expr {$bottom + ($top - $bottom) * ($index + 1) / $count}]]
      }
    }
  }
  set count [llength $guides]
  if {!$count} {
    return {}
  }

  # Guides that overlap or touch are joined; a via joins two layers at one spot.
  set centres {}
  foreach guide $guides {
    lassign $guide left bottom right top
    lappend centres [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
  }
  set neighbours [lrepeat $count {}]
  for {set a 0} {$a < $count} {incr a} {
    lassign [lindex $guides $a] left_a bottom_a right_a top_a
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      lassign [lindex $guides $b] left_b bottom_b right_b top_b
      if {$left_b > $right_a || $left_a > $right_b || $bottom_b > $top_a || $bottom_a > $top_b} continue
      lassign [lindex $centres $a] xa ya
      lassign [lindex $centres $b] xb yb
      set step [expr {abs($xa - $xb) + abs($ya - $yb)}]
      lset neighbours $a [concat [lindex $neighbours $a] [list [list $b $step]]]
      lset neighbours $b [concat [lindex $neighbours $b] [list [list $a $step]]]
    }
  }

  # Shortest distances along the guides from the driver's guide.
  set start [route_nearest_guide $centres $driver_x $driver_y]
  set distance [lrepeat $count -1]
  set previous [lrepeat $count -1]
  lset distance $start 0
  set open [list $start]
  while {[llength $open]} {
    set open [lsort -integer -command [list route_guide_order $distance] $open]
    set here [lindex $open 0]
    set open [lrange $open 1 end]
    foreach link [lindex $neighbours $here] {
      lassign $link next step
      set reach [expr {[lindex $distance $here] + $step}]
      if {[lindex $distance $next] < 0 || $reach < [lindex $distance $next]} {
        lset distance $next $reach
        lset previous $next $here
        lappend open $next
      }
    }
  }

  set far -1
  foreach point $load_points {
    lassign $point x y
    set guide [route_nearest_guide $centres $x $y]
    if {$far < 0 || [lindex $distance $guide] > [lindex $distance $far]} {
      set far $guide
    }
  }
  set length [lindex $distance $far]
  if {$length <= 0} {
    return {}
  }
  set path {}
  for {set guide $far} {$guide >= 0} {set guide [lindex $previous $guide]} {
    lappend path [list [expr {abs([lindex $distance $guide] - $length / 2.0)}] $guide]
  }
  foreach entry [lsort -real -index 0 $path] {
    lassign $entry offset guide
    if {$offset > $length / 4.0} break
    lassign [lindex $centres $guide] x y
    if {$x < [$core xMin] || $x >= [$core xMax] || $y < [$core yMin] || $y >= [$core yMax]} continue
    # Routes hug the partitions' edges, so a spot in a channel within 2 um
    # of a partition is pushed out to 2 um.
    set clear 1
    foreach box $boxes {
      lassign $box left bottom right top
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        set clear 0
        break
      }
      if {$y >= $bottom - $margin && $y < $top + $margin} {
        if {$x >= $left - $margin && $x < $left} {
          set x [expr {$left - $margin}]
        } elseif {$x >= $right && $x < $right + $margin} {
          set x [expr {$right + $margin}]
        }
      }
      if {$x >= $left - $margin && $x < $right + $margin} {
        if {$y >= $bottom - $margin && $y < $bottom} {
          set y [expr {$bottom - $margin}]
        } elseif {$y >= $top && $y < $top + $margin} {
          set y [expr {$top + $margin}]
        }
      }
    }
    if {$clear && $x >= [$core xMin] && $x < [$core xMax] && $y >= [$core yMin] && $y < [$core yMax]} {
      return [list $x $y [expr {$length / double([$block getDbUnitsPerMicron])}]]
    }
  }
  return {}
}

proc route_nearest_guide {centres x y} {
  set best 0
  set best_distance -1
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return $best
}

proc route_guide_order {distance a b} {
  return [expr {[lindex $distance $a] - [lindex $distance $b]}]
}

proc repair_slow_routes {limit repeat_distance hold_guard} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_nets [dict create]
  foreach net [clock_network_nets] {
    dict set clock_nets [$net getName] 1
  }
  # Every slow pin is read before any change.
  set slow [dict create]
  set sta_nets [dict create]
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction != internal"] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]]} continue
    dict lappend slow [$net getName] [list $iterm $slew [get_full_name $pin]]
    dict set sta_nets [$net getName] [get_nets -of_objects $pin]
  }
  set changed {}
  dict for {name pins} $slow {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      puts "ECO: $name is slow behind [$inst getName] ($master), a fixed cell, not changed"
      continue
    }
    set hold 1e9
    set loads {}
    lassign [$driver getAvgXY] ok driver_x driver_y
    foreach pin [get_pins -of_objects [dict get $sta_nets $name] -filter "direction == input"] {
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] $x $y $iterm]
    }
    set worst [lindex [lsort -real -decreasing -index 1 $pins] 0]
    if {$hold < $hold_guard} {
      puts [format "ECO: %s reads %.1f ps on the global routes, its loads %.1f ps of hold at FF, not changed" [lindex $worst 2] [lindex $worst 1] $hold]
      continue
    }
    if {![string match hold* [$inst getName]] && \
        [regexp {^(INV|BUF)x([0-9]+)[a-z]*_ASAP7_75t_([A-Z]+)$} $master -> kind size flavour] && $size < 8} {
      set target [dict get {INV INVx8 BUF BUFx12f} $kind]_ASAP7_75t_$flavour
      $inst swapMaster [[ord::get_db] findMaster $target]
      puts [format "ECO: %s reads %.1f ps on the global routes, driver %s %s made %s" [lindex $worst 2] [lindex $worst 1] [$inst getName] $master $target]
      lappend changed $inst
    }
    # The far loads over the limit get a repeater.
    set far 0.0
    foreach entry $pins {
      set iterm [lindex $entry 0]
      if {![$iterm isInputSignal]} continue
      foreach load $loads {
        if {[lindex $load 3] eq $iterm} {
          set far [expr {max($far, [lindex $load 0])}]
        }
      }
    }
    if {$far <= $repeat_distance} continue
    set moved {}
    foreach load $loads {
      lassign $load distance x y iterm
      if {$distance < 0.5 * $far} continue
      lappend moved $iterm
    }
    set load_points [lmap iterm $moved {lrange [$iterm getAvgXY] 1 2}]
    set spot [route_repeater_spot $net $driver_x $driver_y $load_points]
    if {![llength $spot]} {
      puts [format "ECO: %s reads %.1f ps on the global routes %.1f um from %s, no spot for a repeater off the partitions on its route, none added" \
        [lindex $worst 2] [lindex $worst 1] $far [$inst getName]]
      continue
    }
    lassign $spot x y route_length
    set index [incr ::route_repeater_count]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] route_repeater_$index]
    set repeated_net [odb::dbNet_create $block route_repeater_${index}_net]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $repeated_net
    }
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    puts [format "ECO: %s reads %.1f ps on the global routes %.1f um from %s (%.1f um of route), %d loads behind %s" \
      [lindex $worst 2] [lindex $worst 1] $far [$inst getName] $route_length [llength $moved] [$repeater getName]]
    lappend changed $repeater
  }
  return $changed
}
# A second round takes the nets that the first round's repeaters and the
# new global route leave slow.
for {set round 1} {$eco_slew_target > 0 && $round <= 2} {incr round} {
  estimate_parasitics -global_routing
  set repaired [repair_slow_routes $route_slew_limit $route_repeat_distance $route_hold_guard]
  puts "ECO: round $round, [llength $repaired] drivers sized up or repeaters added on the global routes"
  if {[llength $repaired]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $repaired $inst] >= 0} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    move_off_partitions
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_3_eco_congestion.rpt
  }
}

# A net with loads and no driver stops the stage before the route session.
set undriven {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set loads 0
  set drivers [llength [lsearch -all -inline -not [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads && !$drivers} {
    lappend undriven [$net getName]
  }
}
if {[llength $undriven]} {
  puts "ECO: [llength $undriven] nets have loads and no driver: [lrange $undriven 0 19]"
  exit 1
}

estimate_parasitics -global_routing
puts [format "ECO: on the global routes, setup %.1f ps at SS and hold %.1f ps at FF" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]

# The setup repair on these global routes and the detailed route follow in
# a session of their own (eco_route.tcl).
write_db $build_dir/5_3_eco_global.odb
