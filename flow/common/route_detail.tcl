source flow/common/platform.tcl
source $::env(FLOW_SETTINGS)
source [file dirname $::env(FLOW_SETTINGS)]/clock_route.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $::env(STAGE_REPORTS)
file mkdir $report_dir

load_libraries $flavours $macro_masters $block_views
read_db $build_dir/5_1_route_global.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# DETAILED ROUTE
# A level whose ECO stage always routes again may stop its first route
# early, since that route serves only the ECO stage's extraction.
if {![info exists first_route_iterations]} {
  set first_route_iterations 64
}
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -output_maze $report_dir/5_2_route_maze.log \
  -save_guide_updates -droute_end_iter $first_route_iterations -verbose 1

write_db $build_dir/5_2_route.odb
