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

# Global placement ignores missing rows and blockages, so at the top it
# leaves some logic in the channels. Legalizing at once, with room to reach
# the strips, takes it out before the chains are stitched.
if {[llength $legalize_displacement]} {
  detailed_placement -max_displacement $legalize_displacement
}

# SCAN STITCH
# Bands of ten rows keep each hop short while the chain crosses the core.
stitch_scan_chains $scan_chains [lindex $scan_flop_masters 0] 2.7
check_constraints

write_db $build_dir/3_1_place_global.odb
report_stage 3_1_place_global
