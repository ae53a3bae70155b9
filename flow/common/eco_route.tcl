source flow/common/platform.tcl
source flow/common/clock.tcl
source $::env(FLOW_SETTINGS)
source [file dirname $::env(FLOW_SETTINGS)]/clock_route.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $::env(STAGE_REPORTS)
file mkdir $report_dir

# ECO ROUTE
# The second session of the ECO stage: setup repair on the global routes,
# then the detailed route. It reads the database that eco.tcl wrote after
# its repair and its global route.
#
# Setup on the global routes: the steps after the repair on the extracted
# wires (repeaters moved off the partitions, weak drivers sized up and
# repeaters added on slow long nets, a new global route) cost setup that
# nothing won back. The top's ECO stage on the build of runs/top-route-11.rst
# read -17.9 ps at SS after its repair and -101.1 ps on its global routes
# (flow mode); top-route-10 read -4.9 and -67.9 ps, and sign-off -52.0 ps.
# In that session repair_timing stopped with EST-0104 (inconsistent
# parasitics state), since the extraction had been read there; in a session
# of its own, as in the global-route stage, it runs. Sizing only (no new
# buffer, no cloning, no pin swap) took that database from -111.1 to
# -29.8 ps at SS on a fresh global route, 18 cells sized, hold at FF
# unchanged at -26.9 ps (runs/top-route-11.rst); a probe of this script
# stopped before the detailed route agreed (-111.1 ps before sizing). The sized cells are
# legalized in place, with every other cell locked, inside an incremental
# global route.
load_libraries $flavours $macro_masters $block_views
read_db $build_dir/5_3_eco_global.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_parasitic_model
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set block [ord::get_db_block]
# No pin_access here: the database carries the first session's access
# points, and calling it again in a probe on the top's ECO database read
# -138.7 ps of setup and -164.8 ps of hold on the new global routes,
# against -111.1 and -26.9 ps without it.
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_3_eco_congestion.rpt
estimate_parasitics -global_routing
puts [format "ECO: on the global routes in the route session, setup %.1f ps at SS and hold %.1f ps at FF" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
protect_clock_nets 1
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -repair_tns 100 -max_utilization $repair_max_utilization
protect_clock_nets 0
set sized {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend sized $inst
  }
}
puts "ECO: [llength $sized] cells sized for setup on the global routes"
if {[llength $sized]} {
  global_route -start_incremental
  # A sized firm channel repeater can overlap its neighbour, so it is
  # legalized with the other sized cells and made firm again.
  set unfirmed {}
  foreach inst $sized {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend unfirmed $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $sized $inst] >= 0} continue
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
  global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion_sizing.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
}
puts [format "ECO: after sizing on the global routes, setup %.1f ps at SS and hold %.1f ps at FF" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]

# A signal net without guides stops the stage here, before the long route:
# the detailed router skips such a net without a word.
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  puts "ECO: [llength $unguided] signal nets have no route guides: [lrange $unguided 0 19]"
  exit 1
}

detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

# UNROUTED NETS
# The router can end with no violations and still leave a net without a
# wire: at the top it left scan_out_gated_2, from a new scan-out gate to a
# resized output buffer, and sign-off failed routing, LVS and parasitics
# on it. Every signal net with two or more pins must have a wire. If one
# has none, the routed database is kept under another name for a look, and
# the stage fails.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  puts "ECO: [llength $unrouted] signal nets have no wire: [lrange $unrouted 0 19]"
  write_db $build_dir/5_3_eco_unrouted.odb
  exit 1
}

write_db $build_dir/5_3_eco.odb
