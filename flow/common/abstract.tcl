source flow/common/platform.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(BUILD_DIR)
set corner $::env(ABSTRACT_CORNER)
set abstract_sdc flow/sdc/${design}_abstract.sdc

# One corner a session: with several loaded, every view would take the
# slow corner's clock-to-output and hide hold at the level above.
load_libraries $flavours $macro_masters $block_views [list $corner]
read_db $build_dir/$::env(ABSTRACT_SOURCE)

# A routed level is timed with its tree and extracted parasitics, a placed
# one with ideal clocks and estimates.
if {$::env(ABSTRACT_SOURCE) eq "6_final.odb"} {
  set ::clock_tree_built 1
  read_constraints $abstract_sdc
  read_spef $build_dir/6_final.spef
} else {
  read_constraints $abstract_sdc
  set_parasitic_model
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib

# The LEF is the same for every corner, so the slow session writes it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
