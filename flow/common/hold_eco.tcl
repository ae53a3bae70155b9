source flow/common/platform.tcl
source flow/common/clock.tcl
source $::env(FLOW_SETTINGS)
source [file dirname $::env(FLOW_SETTINGS)]/clock_route.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $::env(STAGE_REPORTS)
file mkdir $report_dir
set source $::env(HOLD_SOURCE)
set round $::env(HOLD_ROUND)
set last_round [expr {[info exists ::env(HOLD_LAST)] && $::env(HOLD_LAST)}]
file delete -force $build_dir/5_4_hold.odb $build_dir/5_4_hold_placed.odb

# HOLD STAGE
# An ECO on the routed database of the ECO stage, for hold at every corner
# that sign-off times (SS, TT and FF). The ECO stage repairs hold on the
# first route's wires and then routes the level again; the route session's
# sizing and wires move hold by a few picoseconds, at SS as well as at FF
# (a scan input into the east strip's first scan register is a port path,
# and its hold is worst at SS, where the clock comes latest). In each round
# of the stage (hold_stage.sh) the routed wires are extracted
# (hold_extract.tcl); this session adds hold buffers where a corner reads
# under the trigger below, and only the nets that they touch are routed
# again, inside an incremental global route; the detailed route follows in
# a session of its own (hold_route.tcl). The next round's extraction tells
# whether the round met the trigger; the last round only measures.
#
# Trigger and target: sign-off's extraction read up to 0.9 ps below the
# flow's on the partition's worst hold path, and the incremental route
# gives each new buffer a few microns of wire. Setup is kept by the setup
# margin, which repair applies at every corner.
set hold_trigger 3.0
set hold_target 6.0
set hold_setup_margin 5.0

set corners {slow typical fast}
load_libraries $flavours $macro_masters $block_views $corners
read_db $build_dir/$source
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]

# Every net gets a placement estimate first, so that the nets that repair
# makes are timed with one, and the extraction is read over the estimates
# (as in the ECO stage). The SPEF is read before the constraints, since the
# port budgets count from the mean clock arrival at the registers.
set_parasitic_model
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_4_hold_input.spef
}
set ::clock_tree_built 1
read_constraints $flow_sdc

proc hold_figures {label} {
  set worst 1e9
  set text {}
  foreach corner $::corners {
    set slack [sta::worst_slack -corner $corner -min]
    set worst [expr {min($worst, $slack)}]
    lappend text [format "%s %.1f ps" [dict get {slow SS typical TT fast FF} $corner] $slack]
  }
  puts [format "HOLD: %s, setup %.1f ps at SS, hold %s" $label [sta::worst_slack -corner slow -max] [join $text {, }]]
  return $worst
}
set worst_hold [hold_figures "on the extracted routes"]
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}
if {$worst_hold >= $hold_trigger || $last_round} {
  if {$worst_hold >= $hold_trigger} {
    puts "HOLD: every corner at $hold_trigger ps or more, $source kept as routed"
  } else {
    puts [format "HOLD: last round, hold %.1f ps, %s kept as routed" $worst_hold $source]
  }
  file copy -force $build_dir/$source $build_dir/5_4_hold.odb
  file mtime $build_dir/5_4_hold.odb [clock seconds]
  exit
}

# REPAIR
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The incremental global route inside repair may end over capacity at the
# top, whose channels are full (GRT-0232 stops it otherwise); the detailed
# route in hold_route.tcl clears the overflow. Repair that stops leaves
# the routed database as it is, so that the level is still finished and
# signed off, and sign-off reports the hold that is left.
global_route -start_incremental -allow_congestion
protect_clock_nets 1
if {[catch {repair_timing -hold -hold_margin $hold_target -setup_margin $hold_setup_margin -max_utilization $repair_max_utilization} message]} {
  puts "HOLD: repair stopped ($message), $source kept as routed"
  file copy -force $build_dir/$source $build_dir/5_4_hold.odb
  file mtime $build_dir/5_4_hold.odb [clock seconds]
  exit
}
protect_clock_nets 0

# ENDPOINTS LEFT OVER
# repair_timing can end with endpoints under its target (RSZ-0064), some
# of them below their slack before repair. Each endpoint still under the
# target at a corner gets a delay buffer at its own pin, if its setup slack
# leaves room for one, up to three a pin.
set added [dict create]
set leftover_count 0
for {set step 0} {$step < 200} {incr step} {
  set worst_pin {}
  set worst_slack 1e9
  foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 20 -sort_by_slack] {
      set slack [get_property $path_end slack]
      if {$slack >= $hold_target} break
      set pin [get_property $path_end endpoint]
      set name [get_full_name $pin]
      if {[dict exists $added $name] && [dict get $added $name] >= 3} continue
      if {[get_property $pin slack_max] < $hold_setup_margin + 40.0} continue
      if {[get_property $pin direction] ne "input" || [sta::sta_to_db_pin $pin] eq "NULL"} continue
      if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst_pin $pin
      }
      break
    }
  }
  if {$worst_pin eq {}} break
  set name [get_full_name $worst_pin]
  dict incr added $name
  incr leftover_count
  set iterm [sta::sta_to_db_pin $worst_pin]
  lassign [$iterm getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -load_pins [list $worst_pin] -buffer_cell $delay_buffer_cell \
    -buffer_name hold_eco_${round}_$leftover_count -net_name hold_eco_net_${round}_$leftover_count \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts [format "HOLD: %s at %.1f ps, delay buffer hold_eco_%d_%d at its pin" $name $worst_slack $round $leftover_count]
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "HOLD: [llength $changed] new or resized cells"
hold_figures "after repair, on the extraction and estimates for new nets"

# PLACEMENT
# Only the new and resized cells move; the rest are locked, so that their
# wires stay valid.
set unfirmed {}
foreach inst $changed {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend unfirmed $inst
  }
}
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
# The wires of every net on a changed cell are removed; the incremental
# global route gives those nets new guides, and the detailed router routes
# them among the wires left in place.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "HOLD: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_4_hold_congestion.rpt

set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  puts "HOLD: [llength $unguided] signal nets have no route guides: [lrange $unguided 0 19]"
  exit 1
}

# The detailed route runs in a session of its own (hold_route.tcl), which
# the stage can run again with more nets to route.
write_db $build_dir/5_4_hold_placed.odb
