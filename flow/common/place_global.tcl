source flow/common/platform.tcl
source flow/common/scan.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(BUILD_DIR)

load_libraries $flavours $macro_masters $block_views
read_db $build_dir/2_floorplan.odb
read_constraints $flow_sdc
set_parasitic_model
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# A floorplan region steers global placement only. The legalizer keeps
# every cell that is not a member out of a region, and the repair buffers
# that global placement adds join no group: at the top 498 of them found
# no legal site.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# LEGALIZATION
# The chains are stitched on legal positions, with no logic in a channel.
legalize_outside_channels

# SCAN STITCH
# Bands of ten rows keep each hop between flops short.
stitch_scan_chains $scan_chains [lindex $scan_flop_masters 0] 2.7
check_constraints

write_db $build_dir/3_1_place_global.odb
report_stage 3_1_place_global
