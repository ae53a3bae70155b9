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

# GLOBAL ROUTE
# The stock quarter of every layer is held back for the detailed router.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# REPAIR ON ROUTES
# Slew and capacitance first, then setup at SS and hold at FF, each
# followed by legalization and a route of the nets that moved.
estimate_parasitics -global_routing
# At the top, repair_design's own legalization still failed on four
# repeaters over the partitions (DPL-0036). The repeaters stay in, and
# are moved off the partitions and legalized below.
if {[catch {repair_design {*}$route_repair_options} message]} {
  puts "repair_design: $message"
}
global_route -start_incremental
move_off_partitions
legalize_outside_channels
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
global_route -start_incremental
move_off_partitions
legalize_outside_channels
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair_timing.rpt
check_placement -verbose

write_db $build_dir/5_1_route_global.odb
report_stage 5_1_route_global global_routing
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
