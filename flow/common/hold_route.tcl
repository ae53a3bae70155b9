source flow/common/platform.tcl
source $::env(FLOW_SETTINGS)
source [file dirname $::env(FLOW_SETTINGS)]/clock_route.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $::env(STAGE_REPORTS)
file mkdir $report_dir

# HOLD STAGE, ROUTE SESSION
# Routes the nets that the hold session left without wires, among the wires
# left in place. The detailed router can stop part-way with DRT-1231 (a pin
# without an access point) on a net that repair did not touch; the stage
# then runs this session again with the wires of those pins' nets removed
# too (HOLD_REROUTE_PINS), and such a net is routed on its guides.
load_libraries $flavours $macro_masters $block_views
read_db $build_dir/5_4_hold_placed.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]

proc find_iterm {block full_name} {
  set cut [string last / $full_name]
  set inst_name [string range $full_name 0 [expr {$cut - 1}]]
  set pin_name [string range $full_name [expr {$cut + 1}] end]
  foreach candidate [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return [$inst findITerm $pin_name]
    }
  }
  return NULL
}

if {[info exists ::env(HOLD_REROUTE_PINS)]} {
  foreach full_name [split [string trim $::env(HOLD_REROUTE_PINS)] "\n"] {
    set iterm [find_iterm $block $full_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "HOLD: pin $full_name not found"
      exit 1
    }
    set net [$iterm getNet]
    if {![llength [$net getGuides]]} {
      puts "HOLD: net [$net getName] of pin $full_name has no guides"
      exit 1
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "HOLD: net [$net getName] of pin $full_name routed again"
  }
}

detailed_route -output_drc $report_dir/5_4_hold_drc.rpt -droute_end_iter 64 -verbose 1

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  puts "HOLD: [llength $unrouted] signal nets have no wire: [lrange $unrouted 0 19]"
  write_db $build_dir/5_4_hold_unrouted.odb
  exit 1
}
write_db $build_dir/5_4_hold_routed.odb
