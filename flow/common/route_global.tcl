source flow/common/platform.tcl
source flow/common/clock.tcl
source $::env(FLOW_SETTINGS)
source [file dirname $::env(FLOW_SETTINGS)]/clock_route.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $::env(STAGE_REPORTS)
file mkdir $report_dir

load_libraries $flavours $macro_masters $block_views
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_parasitic_model
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# GLOBAL ROUTE
# The stock quarter of every layer is held back for the detailed router.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# REPAIR ON ROUTES
# Slew and capacitance first, then setup at SS and hold at FF, each
# followed by legalization and a route of the nets that moved.
estimate_parasitics -global_routing
# The clock mux and its select inverter stand at the clk pin, where the
# clock-tree stage fixed them, and repair leaves them alone: a resized firm
# cell is legalized with the new ones, which can move it off the pin and
# out of the channel. The flag stays in the database for the later stages.
if {[info exists clock_source_cells]} {
  foreach name $clock_source_cells {
    [[ord::get_db_block] findInst $name] setDoNotTouch 1
  }
}
protect_clock_nets 1
set firm_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    dict set firm_masters [$inst getName] [[$inst getMaster] getName]
  }
}
# At the top, repair_design's own legalization fails on repeaters that it
# puts over a partition more than about 27 um from its edge (DPL-0036), and
# the error ends the repair part-way through the nets. The repeaters stay
# in, are moved off the partitions and legalized, and the repair runs again
# from the start until it ends without the error.
set design_rounds 0
while 1 {
  incr design_rounds
  set design_failed [catch {repair_design {*}$route_repair_options} message]
  if {$design_failed && ![string match *DPL-0036* $message]} {
    error "repair_design: $message"
  }
  global_route -start_incremental
  move_off_partitions
  legalize_outside_channels
  global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair_design.rpt
  estimate_parasitics -global_routing
  puts "repair_design round $design_rounds: [expr {$design_failed ? "stopped by DPL-0036" : "complete"}]"
  if {!$design_failed} break
  if {$design_rounds == 5} {
    error "repair_design still stopped by DPL-0036 after 5 rounds"
  }
}

repair_timing -setup -repair_tns 100 -max_utilization $repair_max_utilization {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
protect_clock_nets 0

# A firm channel repeater that repair sized up can reach over the row's
# end cap, as in the clock-tree stage, so it is legalized with the rest
# and made firm again.
set resized_firm {}
dict for {name master} $firm_masters {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
    lappend resized_firm $inst
  }
}
puts "Resized firm cells legalized: [llength $resized_firm]"
global_route -start_incremental
move_off_partitions
legalize_outside_channels
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair_timing.rpt
foreach inst $resized_firm {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

write_db $build_dir/5_1_route_global.odb
report_stage 5_1_route_global global_routing
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
