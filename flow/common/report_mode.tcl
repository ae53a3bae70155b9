source flow/common/platform.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(BUILD_DIR)
set mode $::env(REPORT_MODE)

# Timing of one sign-off mode on a placed database, with estimated wires
# and ideal clocks.
load_libraries $flavours $macro_masters $block_views
read_db $build_dir/$::env(REPORT_SOURCE)
read_constraints flow/sdc/${design}_$mode.sdc
set_parasitic_model
report_stage [file rootname $::env(REPORT_SOURCE)]_$mode
