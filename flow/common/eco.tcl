source flow/common/platform.tcl
source $::env(FLOW_SETTINGS)
source [file dirname $::env(FLOW_SETTINGS)]/clock_route.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $::env(STAGE_REPORTS)
file mkdir $report_dir

load_libraries $flavours $macro_masters $block_views
read_db $build_dir/5_2_route.odb
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]

# PARASITICS
# The routed wires are extracted, so that repair sees about what sign-off
# sees. Global routing reads the guides that the detailed router saved.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco_input.spef
set ::clock_tree_built 1
read_constraints $flow_sdc
set_parasitic_model
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_eco_input.spef
}
report_stage 5_3_eco_input none

# CLOCK GATE DRIVE
# A clock gate that drives a few flops without a tree (an ICGx1 and six
# flops at the top) reached 67 ps of clock slew at TT against 60. A gate
# whose output slew at SS is over 70 ps is sized up below.
set weak_gates {}
foreach cell [get_cells -filter "ref_name =~ ICGx1_*" *] {
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  if {[get_property $pin slew_max] > 70} {
    lappend weak_gates [sta::sta_to_db_inst $cell]
  }
}

# A level that meets setup at SS and hold at FF on its extracted wires, by
# the 0.9 ps that sign-off's extraction read below ours on the partition's
# worst hold path and a little more, is written unchanged. The route after
# any repair takes about as long as the first one.
set extraction_margin 2.0
set worst_setup [sta::worst_slack -corner slow -max]
set worst_hold [sta::worst_slack -corner fast -min]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts [format "ECO: setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance misses, %d weak clock gates before repair" \
  $worst_setup $worst_hold $slew_misses $capacitance_misses [llength $weak_gates]]
# The routed database is copied, not written again, because extraction
# drops the router's patches (4,919 V1 enclosure markers at sign-off).
if {$worst_setup >= $extraction_margin && $worst_hold >= $extraction_margin && $slew_misses == 0 && $capacitance_misses == 0 && ![llength $weak_gates]} {
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
  file mtime $build_dir/5_3_eco.odb [clock seconds]
  exit
}

# REPAIR
# Each cell's master is noted first, so that new and resized cells can be
# told from the rest afterwards.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach inst $weak_gates {
  $inst swapMaster [[ord::get_db] findMaster [string map {ICGx1_ ICGx3_} [[$inst getMaster] getName]]]
}

# Slew and capacitance are repaired on the extracted wires as well, because
# the repeaters that repair put over the partitions on global routes were
# moved off them, leaving long wires undriven (142 slew misses at SS).
global_route -start_incremental
if {[catch {repair_design {*}$route_repair_options} message]} {
  puts "repair_design: $message"
}
repair_timing -setup -repair_tns 100 -max_utilization $repair_max_utilization {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] new or resized cells"
if {![llength $changed]} {
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
  file mtime $build_dir/5_3_eco.odb [clock seconds]
  exit
}

# PLACEMENT
# Cells that repair left alone are locked, so that legalization moves only
# the new and resized ones, and their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $changed $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
move_off_partitions
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The detailed router routes every net again in a new session, over any
# wires left in place (101,500 violations in its first pass on the
# partition), so every signal wire is removed. The nets on changed cells
# get new guides, and the others keep those of the first detailed route.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      incr rerouted
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $rerouted pins on changed cells"
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt
detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

write_db $build_dir/5_3_eco.odb
