source flow/common/platform.tcl
source $::env(FLOW_SETTINGS)
source [file dirname $::env(FLOW_SETTINGS)]/clock_route.tcl
set build_dir $::env(BUILD_DIR)

load_libraries $flavours $macro_masters $block_views
read_db $build_dir/3_1_place_global.odb
read_constraints $flow_sdc
set_parasitic_model
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# PORT BUFFERS
# Every port gets a buffer of its own, so that its load and drive are the
# ones the budgets assume.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_[string map {VT ""} [lindex $flavours 0]]

# ELECTRICAL REPAIR
protect_clock_nets 1
repair_design

# SETUP REPAIR
# Both corners are loaded, so every move is judged at SS and FF. Hold waits
# for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization $repair_max_utilization {*}$setup_repair_options
protect_clock_nets 0

write_db $build_dir/3_2_place_repair.odb
report_stage 3_2_place_repair
