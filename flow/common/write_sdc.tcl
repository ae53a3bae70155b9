source flow/common/platform.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(BUILD_DIR)
set view_dir $::env(VIEW_DIR)

# A mode's constraints as OpenSTA resolves them on the routed level, so
# that the port delays hold the mean clock arrival as numbers.
load_libraries $flavours $macro_masters $block_views {slow}
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
# One mode a session: reading a second mode's constraints over the first
# stopped with ORD-2018 or a crash in the arrival search.
set mode $::env(VIEW_MODE)
read_constraints flow/sdc/${design}_$mode.sdc
write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
