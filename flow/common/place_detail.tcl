source flow/common/platform.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(BUILD_DIR)

load_libraries $flavours $macro_masters $block_views
read_db $build_dir/3_2_place_repair.odb
read_constraints $flow_sdc
set_parasitic_model
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# LEGALIZATION
legalize_outside_channels
optimize_mirroring
check_placement -verbose

write_db $build_dir/3_3_place.odb
report_stage 3_3_place
report_design_area
report_cell_usage -file $::env(STAGE_REPORTS)/3_3_place_cells.rpt
