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

# CLOCK ROOT
# Where the level has a clock mux, the mux and a root buffer stand in one
# row at the clk pin, and the root buffer drives the trunk (clock.tcl),
# which feeds the partitions' clock pins, the root gates and a tap buffer
# in each strip. The root gates stay beside the logic of their enables: at
# the clk pin, the east gate's enable crossed 130 um unbuffered and missed
# setup by 410 ps. The tree is built only from the taps' nets and the
# clock gates' nets, so that each strip has a tree of its own. Left to
# itself, the tree builder buffered the port net ahead of the mux, cloned
# the mux, and hung the root gate at a leaf of the register tree, 150 ps
# after its flops.
set clock_nets {}
if {[info exists clock_source_cells]} {
  set block [ord::get_db_block]
  set mux [$block findInst [lindex $clock_source_cells 0]]
  set source_net [[$mux findITerm Y] getNet]

  set trunk [odb::dbNet_create $block clock_trunk]
  $trunk setSigType CLOCK
  set block_iterms {}
  set root_gates {}
  set sinks {}
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
      lappend block_iterms $iterm
    } elseif {[string match $root_gate_pattern [$inst getName]]} {
      lappend root_gates $iterm
    } else {
      lappend sinks $iterm
    }
  }
  set root_buffer [make_buffer $clock_root_buffer clock_root_buffer $source_net $trunk]
  set row_cells [lmap name $clock_source_cells {$block findInst $name}]
  lappend row_cells $root_buffer
  place_at_pin $row_cells $clock_source_pin
  lappend clock_nets {*}[build_clock_trunk $trunk $clock_trunk_buffer $clock_trunk_spacing $clock_tap_inset \
    $block_iterms $root_gates $sinks]

  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off the net here and
# joined to the nearest leaf net of the register tree afterwards.
set detached {}
if {$detach_macro_clocks} {
  set detached [detach_clock_pins $macro_masters]
}

# PARTITION CLOCK PINS
# A partition's own tree is about 200 ps deep at FF, so its clock pin hangs
# on the trunk, ahead of the top's tree, and is not balanced with the top's
# registers. The pins are kept off the tree builder's nets and joined again
# after it. The trunk repeaters stand at most 35 um apart and keep the
# pin's slew low, because every arc of the partition's timing view grows
# with it (347 ps of slew at 100 um gave a 592 ps clock-to-scan_out arc).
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
# routed on M5 and M6, so it is estimated on M5. The builder's slew target
# comes from Liberty's limit unless it is set; left so, leaf nets in the
# partition reached 99 ps at TT against sign-off's 60 ps.
set_wire_rc -clock -layer M5
configure_cts_characterization -max_slew $cts_max_slew
set tree_options {}
if {[llength $clock_nets]} {
  # The tree builder splits the names at spaces itself, so the list goes
  # in as plain text without Tcl's braces.
  set tree_options [list -clk_nets [join $clock_nets " "]]
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets {*}$tree_options
attach_clock_pins $detached
foreach entry $block_pins {
  lassign $entry pin net_name
  $pin connect [[ord::get_db_block] findNet $net_name]
}
repair_clock_nets -max_wire_length $clock_max_wire_length

# CLONED GATES
# The tree builder clones clock gates with many sinks, and at the top it
# left eight clones in the verdict ring with no net on CLK, so their flops
# had no clock. Such a clone takes the clock net of its original.
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] ne "NULL"} continue
  set original [[ord::get_db_block] findInst $original_name]
  if {$original eq "NULL" || [[$original findITerm CLK] getNet] eq "NULL"} {
    error "clock gate [$inst getName] has no clock and no original to take it from"
  }
  $clock_pin connect [[$original findITerm CLK] getNet]
  puts "[$inst getName]: CLK joined to [[[$original findITerm CLK] getNet] getName]"
}

# CLOCK BUFFER SPREADING
# Clock buffers switch every cycle, and the tree builder stacks its delay
# buffers side by side, so each keeps free sites on both sides when it is
# legalized. In the partition, eight sites moved the worst drop only from
# 4.3 to 4.0 mV and stretched leaf nets past the clock slew limit (84 ps at
# TT), so the partition has none and its straps carry the fix.
set clock_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
    lappend clock_buffers [$inst getName]
  }
}
set_placement_padding -instances [get_cells $clock_buffers] -left $clock_buffer_padding -right $clock_buffer_padding

# PORT BUDGETS
# The budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
read_constraints $flow_sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# DELAY CHAINS
if {[info exists delay_buffer_cell]} {
  slim_delay_chains $delay_buffer_cell
  read_constraints $flow_sdc
  estimate_parasitics -placement
}

# BRANCH BALANCE
if {[info exists clock_balance_percentile]} {
  balance_branches clk [list $mux] $block_masters $clock_balance_percentile $clock_balance_tolerance \
    $delay_buffer_cell $delay_stage_estimate
  read_constraints $flow_sdc
  estimate_parasitics -placement
  report_clock_skew -setup -corner slow
}
legalize_outside_channels
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

# SCAN ORDER
# At the top the gated and free branches reach their flops up to 100 ps
# apart at FF, and 2,286 shift hops missed hold by up to 79 ps, more than
# hold repair could mend with 5,000 buffers. The chains are put in order
# of clock arrival instead.
if {$reorder_scan_chains} {
  reorder_scan_chains_by_clock $scan_chains
}

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at SS and hold at FF in
# one pass. The hold margin covers the few picoseconds by which a block's
# hold reads worse in flat timing than alone.
set firm_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    dict set firm_masters [$inst getName] [[$inst getMaster] getName]
  }
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization $repair_max_utilization {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization

# Repair can size up a firm channel repeater (at the top a BUFx12f then
# reached over the row's end cap), and legalization leaves firm cells
# alone, so such cells are legalized with the rest and made firm again.
set resized_firm {}
dict for {name master} $firm_masters {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
    lappend resized_firm $inst
  }
}
puts "Resized firm cells legalized: [llength $resized_firm]"
legalize_outside_channels
foreach inst $resized_firm {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

write_db $build_dir/4_cts.odb
report_stage 4_cts
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
