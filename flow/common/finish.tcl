source flow/common/platform.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(BUILD_DIR)

# The level's last routed database: the ECO stage's, or at the top the
# hold stage's after it (FINISH_SOURCE).
set finish_source 5_3_eco.odb
if {[info exists ::env(FINISH_SOURCE)]} {
  set finish_source $::env(FINISH_SOURCE)
}
load_libraries $flavours $macro_masters $block_views
read_db $build_dir/$finish_source

# FILL
# Fillers only: decaps placed after routing can break spacing to wires.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement $fill_cells
global_connect
check_placement -verbose

# PORT NET NAMES
# A repeater inserted between a port and its driver leaves the driver's net
# with the port's name, and the netlist writer then joins that net to the
# port as well (eight scan outputs at the top had two drivers and a loop
# through their repeaters). Such a net is renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  $net rename ${name}_driver
  puts "Net $name renamed ${name}_driver, away from its port"
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# EXTRACTION
# The kit has one set of extraction rules, so both corners read the same
# parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints $flow_sdc
report_stage 6_final none
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
