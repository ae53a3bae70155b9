source flow/common/platform.tcl
source flow/common/scan.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(BUILD_DIR)

load_libraries $flavours $macro_masters
read_verilog $build_dir/1_synth.v
link_design $design

# SCAN SWAP
swap_scan_flops scan_en

# OUTLINE
# The SRAM row along the north edge fixes the width: each SRAM with its pin
# gap on the west. The height then gives the target utilization, counting
# cells and SRAMs over the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [core_site]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock] && [lsearch $macro_masters [$master getName]] >= 0} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

set core_width [expr {[llength $srams] * ($sram_width + $sram_pin_gap)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {$cell_area / ($utilization / 100.0) / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: %.0f um2 of cells and SRAMs, core %.3f x %.3f um, aspect %.2f" \
  $cell_area $core_width $core_height [expr {$core_height / $core_width}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM ROW
# Ways in name order from west to east, R0, tops flush with the core. The
# origins sit on the 48 nm M4 track grid so that every SRAM pin is on track.
set core_top [expr {$core_margin + $core_height}]
set core_right [expr {$core_margin + $core_width}]
set track 0.048
set sram_y [expr {floor(($core_top - $sram_height) / $track) * $track}]
set index 0
foreach name $srams {
  set slots_east [expr {[llength $srams] - $index}]
  set sram_x [expr {$core_right - $slots_east * ($sram_width + $sram_pin_gap) + $sram_pin_gap}]
  set sram_x [expr {floor($sram_x / $track) * $track}]
  place_macro -macro_name $name -location [list $sram_x $sram_y] -orientation R0
  incr index
}

# PINS
# Request and miss pins face the west strip and hit pins the crossbar in
# the east strip, all in the southern half, next to the logic they serve.
# clk enters at the middle of the south edge.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set south_half [format "%.3f-%.3f" $core_margin [expr {$core_margin + $core_height / 2}]]
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [ports_matching [dict get $pin_sides west]] -region left:$south_half
set_io_pin_constraint -pin_names [ports_matching [dict get $pin_sides east]] -region right:$south_half
set_io_pin_constraint -pin_names clk -region [format "bottom:%.3f-%.3f" [expr {$middle - 1}] [expr {$middle + 1}]]
set_io_pin_constraint -pin_names [ports_matching [lsearch -all -inline -not [dict get $pin_sides south] clk]] \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - 30}] [expr {$middle + 30}]]
place_pins -hor_layers [dict get $side_layers west] -ver_layers [dict get $side_layers south] -min_distance 2 -min_distance_in_tracks

# TAPS
# Rows between the SRAMs are under 14 um wide, so the minimum row width is
# lowered to keep taps in them.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $flavours 0]] \
  -endcap_master TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $flavours 0]] \
  -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width 1

# POWER GRID
source flow/rdv_part/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_floorplan.odb
report_design_area
