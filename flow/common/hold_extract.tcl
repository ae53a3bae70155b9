source flow/common/platform.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(BUILD_DIR)

# HOLD STAGE, FIRST SESSION
# Extracts a routed database (the ECO stage's, or the last round's) for the
# hold session (hold_eco.tcl). Extraction drops the router's patches from
# the database in memory, so it runs in a session of its own that writes
# only the SPEF, and the later sessions route on the database as routed.
load_libraries $flavours $macro_masters $block_views
read_db $build_dir/$::env(HOLD_SOURCE)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_4_hold_input.spef
