source flow/common/platform.tcl
source flow/common/clock.tcl
source $::env(FLOW_SETTINGS)
source [file dirname $::env(FLOW_SETTINGS)]/clock_route.tcl
set build_dir $::env(BUILD_DIR)

load_libraries $flavours $macro_masters $block_views
read_db $build_dir/3_3_place.odb
read_constraints $flow_sdc
set_parasitic_model
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off the net here and
# joined to the nearest leaf net of the register tree afterwards.
set detached {}
if {$detach_macro_clocks} {
  set detached [detach_clock_pins $macro_masters]
}

# PARTITION CLOCK PINS
# A partition's own tree is about 200 ps deep at FF, so its clock pin is
# fed from the root net, ahead of the top's tree, and not balanced with the
# top's registers.
set block_pins {}
if {[info exists block_masters]} {
  set block_pins [detach_clock_pins $block_masters]
}

# ROOT GATES
# The gate wrappers hold the smallest ICG. At the root it drives the whole
# tree, where it gave 160 ps of slew at SS, so it is sized up here.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $root_gate_pattern [$inst getName]]} continue
  $inst swapMaster [[ord::get_db] findMaster $root_gate_cell]
  puts "[$inst getName]: $root_gate_cell"
}

# CLOCK TREE
# The platform estimates clock wires at the M3 resistance. The tree is
# routed on M5 and M6, so it is estimated on M5.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets
attach_clock_pins $detached
foreach entry $block_pins {
  lassign $entry pin net_name
  $pin connect [[ord::get_db_block] findNet $net_name]
}
if {[llength $block_pins]} {
  repair_clock_nets
}

# PORT BUDGETS
# The budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
read_constraints $flow_sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
legalize_outside_channels
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at SS and hold at FF in
# one pass. The hold margin covers the few picoseconds by which a block's
# hold reads worse in flat timing than alone.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
legalize_outside_channels
check_placement -verbose

write_db $build_dir/4_cts.odb
report_stage 4_cts
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
