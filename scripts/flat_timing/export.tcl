source flow/common/platform.tcl
source flow/$::env(EXPORT_LEVEL)/settings.tcl
set out_dir $::env(EXPORT_DIR)
file mkdir $out_dir/layout $out_dir/parasitics

load_libraries $flavours $macro_masters $block_views
read_db $::env(EXPORT_ODB)
set block [ord::get_db_block]

# NETLIST
# Taps, fillers and decaps have no signal pin and stay out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out_dir/layout/final.v

# PARASITICS
# A routed database is extracted with the kit's rules, which are the same
# for both corners. A placed one gets the flow's estimate, which only
# stands in until the layout is routed.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/parasitics/SS.spef
  file copy -force $out_dir/parasitics/SS.spef $out_dir/parasitics/FF.spef
  puts "Extracted [llength [$block getNets]] nets"
} else {
  set_parasitic_model
  estimate_parasitics -placement -spef_file $out_dir/parasitics/estimate.spef
  file rename -force $out_dir/parasitics/estimate_slow.spef $out_dir/parasitics/SS.spef
  file rename -force $out_dir/parasitics/estimate_fast.spef $out_dir/parasitics/FF.spef
  puts "Estimated parasitics from placement"
}
