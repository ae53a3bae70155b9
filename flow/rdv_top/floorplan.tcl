source flow/common/platform.tcl
source flow/common/scan.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(BUILD_DIR)

load_libraries $flavours $macro_masters $block_views
read_verilog $build_dir/1_synth.v
link_design $design

# SCAN SWAP
swap_scan_flops scan_en $scan_keep

# OUTLINE
# The partitions and the channel between them set the height. The width
# adds the west and east strips to the cluster.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [core_site]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch $masters [[$inst getMaster] getName]] >= 0} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set partitions [instances_of $block_masters]
lassign [master_size [lindex $partitions 0]] partition_width partition_height
set core_width [expr {$west_strip + 2 * $partition_width + $channel_width + $east_strip}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# PARTITION ROWS
# A partition's M4 pins lie on its own M4 tracks (offset 0.012 um, pitch
# 0.048 um). In the top they stay on the top's tracks only where an R0
# origin is a multiple of the pitch, and where an MX origin plus the height
# less twice the offset is. Half a pitch off, two partition pins had no
# access point at all. Each row origin is the nearest row of the top that
# also meets its condition, and the channel stays within its width. The
# core then starts at the south partitions and ends at the north ones, so
# no strip of a few rows is left beside them, where legalization failed.
set m4_offset 0.012
set m4_pitch 0.048
proc on_m4_track {value} {
  global m4_pitch
  set steps [expr {$value / $m4_pitch}]
  return [expr {abs($steps - round($steps)) < 1e-3}]
}
set south_row $core_margin
while {![on_m4_track [expr {$south_row + $partition_height - 2 * $m4_offset}]]} {
  set south_row [expr {$south_row + $row_height}]
}
set north_row [expr {$south_row + $partition_height + $channel_width}]
set north_row [expr {$core_margin + floor(($north_row - $core_margin) / $row_height + 1e-6) * $row_height}]
while {![on_m4_track $north_row]} {
  set north_row [expr {$north_row - $row_height}]
}
set core_bottom $south_row
set core_height [expr {$north_row + $partition_height - $south_row}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_bottom + $core_height + $core_margin}]
puts [format "Outline: partitions %.3f x %.3f um, core %.3f x %.3f um, die %.3f x %.3f um" \
  $partition_width $partition_height $core_width $core_height $die_width $die_height]

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# In name order: north-west, north-east, south-west, south-east. Origins
# stay on the row and site grid, so the partitions' own rows line up.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set west_column [snap [expr {$core_left + $west_strip}] $site_width]
set east_column [snap [expr {$west_column + $partition_width + $channel_width}] $site_width]
set slots [list [list $west_column $north_row R0] [list $east_column $north_row R0] \
                [list $west_column $south_row MX] [list $east_column $south_row MX]]
foreach name $partitions slot $slots {
  lassign $slot x y orientation
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Partition %s at %.3f %.3f %s" $name $x $y $orientation]
}

# QUEUE SRAMS
# Stacked in the east strip, flush with the core's east edge, pins facing
# west towards the crossbar, spread evenly over the height.
set banks [instances_of $macro_masters]
lassign [master_size [lindex $banks 0]] sram_width sram_height
set track 0.048
set sram_x [expr {floor(($core_right - $sram_width) / $track) * $track}]
set spacing [expr {($core_height - [llength $banks] * $sram_height) / ([llength $banks] + 1)}]
set index 0
foreach name $banks {
  set sram_y [expr {$core_bottom + $spacing + $index * ($sram_height + $spacing)}]
  set sram_y [expr {floor($sram_y / $track) * $track}]
  place_macro -macro_name $name -location [list $sram_x $sram_y] -orientation R0
  incr index
}

# EAST STRIP REGION
# The east strip's logic (crossbar, queue banks, verdict ring) is steered
# into the strip by a region that global placement reads (the placement
# stage removes it before legalization). Left free, global placement put 112 of
# the verdict ring's handle registers in the west strip beside the
# dispatcher that writes them. The tree builder then cloned their clock
# gates there, fed from the east strip's gated clock about 270 um away,
# and on the first route these registers' clock came about 200 ps after
# the mean at SS and hold missed by 83.8 ps at FF.
set east_strip_left [expr {$east_column + $partition_width}]
set east_region [odb::dbRegion_create $block east_strip]
odb::dbBox_create $east_region [expr {round($east_strip_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]
$east_region setRegionType INCLUSIVE
set east_group [odb::dbGroup_create $east_region east_strip]
foreach inst [$block getInsts] {
  if {[string match u_east/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $east_group addInst $inst
  }
}
puts "East strip region: [llength [$east_group getInsts]] cells"

# CHANNELS
# Channels carry routing, repeaters and clock buffers only. Each is marked
# by a soft placement blockage, which the placement stages read to keep
# logic out of it.
proc channel_blockage {left bottom right top} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}
set channel_left [expr {$west_column + $partition_width}]
set channel_bottom [expr {$south_row + $partition_height}]
channel_blockage $channel_left $core_bottom $east_column $core_top
channel_blockage $west_column $channel_bottom [expr {$east_column + $partition_width}] $north_row

# DIE MARGIN
# The margin between the die edge and the partitions' outer edges has no
# rows. The global router took long nets through it, round the south-west
# partition on M2 (req_way[6] SI: 124 um of M2 at y = 3.4 um, 985 ps of
# slew at SS on the global routes), where no repeater can stand. It is
# closed to routing on M2 to M6 under and over each partition, so such
# nets take the channels.
set tech [[ord::get_db] getTech]
foreach column [list $west_column $east_column] {
  foreach span [list [list 0 $core_bottom] [list $core_top $die_height]] {
    lassign $span bottom top
    foreach layer {M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($column * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round(($column + $partition_width) * $dbu)}] [expr {round($top * $dbu)}]
    }
  }
}

# PINS
# Header pins on the west edge beside the ingress, verdict pins on the east
# edge, slow-path pins on the north edge above the west strip, clocks, reset
# and scan pins at the foot of the vertical channel, where the clock root
# stands, and the BIST pins at the foot of the west strip. bist_mode is
# sampled only by the west strip's control and ingress logic; from the
# foot of the vertical channel it ran round the south-west partition, about
# 250 um, and read 357 ps of slew and 181 ps of wire delay at SS. The partitions reach the core's north and south edges,
# so a pin beside one is reached only around it: the slow-path outputs over
# the north-west partition missed setup by 503 ps on global routes.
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

set middle_x [expr {($channel_left + $east_column) / 2}]
set middle_y [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [ports_matching [dict get $pin_sides west]] \
  -region [format "left:%.3f-%.3f" [expr {$middle_y - 60}] [expr {$middle_y + 60}]]
set_io_pin_constraint -pin_names [ports_matching [dict get $pin_sides east]] \
  -region [format "right:%.3f-%.3f" [expr {$middle_y - 40}] [expr {$middle_y + 40}]]
# The slow-path pins end 2 um short of the margin closed over the north-west
# partition, so that no pin's landing on M4 reaches into that obstruction.
set_io_pin_constraint -pin_names [ports_matching [dict get $pin_sides north]] \
  -region [format "top:%.3f-%.3f" [expr {$core_left + 1}] [expr {$west_column - 2}]]
set_io_pin_constraint -pin_names {clk scan_clk rst_n} \
  -region [format "bottom:%.3f-%.3f" [expr {$middle_x - 3}] [expr {$middle_x + 3}]]
set_io_pin_constraint -pin_names [ports_matching [lsearch -all -inline -not -regexp [dict get $pin_sides south] {^(clk|scan_clk|rst_n|bist_.*)$}]] \
  -region [format "bottom:%.3f-%.3f" [expr {$middle_x - 5}] [expr {$middle_x + 5}]]
set_io_pin_constraint -pin_names {bist_mode bist_done bist_fail} \
  -region [format "bottom:%.3f-%.3f" [expr {$core_left + 2}] [expr {$west_column - 2}]]
place_pins -hor_layers [dict get $side_layers west] -ver_layers [dict get $side_layers south] \
  -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $flavours 0]] \
  -endcap_master TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $flavours 0]] \
  -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width 1

# CHANNEL REPEATERS
# A net from a south pin straight to a partition pin is otherwise buffered
# along its Steiner tree, over a south partition, and its repeaters end up
# in the west strip: the north-west partition's scan outputs ran about
# 300 um and missed setup by 40 ps on global routes. Each such net gets
# fixed repeaters about every 40 um along the horizontal channel to the
# crossing and down the vertical channel, one lane a net.
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_[string map {VT ""} [lindex $flavours 0]]]
set repeater_spacing 40.0
set crossing_y [expr {($channel_bottom + $north_row) / 2}]

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  error "no row at [expr {$y / 1000.0}] um"
}

# Moves a repeater right, a site at a time, until it overlaps no placed cell.
proc place_repeater {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [row_at $y]
  set site_width [[$row getSite] getWidth]
  set row_left [[$row getBBox] xMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {$row_left + (($x - $row_left) / $site_width) * $site_width}]
  set neighbours {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} continue
    set box [$other getBBox]
    if {[$box yMax] <= $y || [$box yMin] >= $y + $height} continue
    lappend neighbours [list [$box xMin] [$box xMax]]
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $neighbours {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {$row_left + (($right - $row_left + $site_width - 1) / $site_width) * $site_width}]
        set moved 1
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set lane 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set partition_pin [lindex [$net getITerms] 0]
  if {![[[$partition_pin getInst] getMaster] isBlock]} continue
  set pin_box [$bterm getBBox]
  if {[$pin_box yMin] > 0} continue

  # Points from the partition pin to the south pin, in um
  set pin_x [expr {([[$partition_pin getBBox] xMin] + [[$partition_pin getBBox] xMax]) / 2.0 / $dbu}]
  set points {}
  set steps [expr {max(1, int(ceil(abs($middle_x - $pin_x) / $repeater_spacing)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list [expr {$pin_x + ($middle_x - $pin_x) * $step / $steps}] $crossing_y horizontal]
  }
  for {set y [expr {$crossing_y - $repeater_spacing}]} {$y > $core_bottom + $repeater_spacing / 2} {set y [expr {$y - $repeater_spacing}]} {
    lappend points [list $middle_x $y vertical]
  }

  # Each repeater goes in next to the port's net: partition side first on
  # an output, port side first on an input.
  set outward [$partition_pin isOutputSignal]
  if {!$outward} {
    set points [lreverse $points]
  }
  set port_net $net
  set index 0
  foreach point $points {
    lassign $point x y channel
    if {$channel eq "horizontal"} {
      set row_index [expr {int(round(($y - $core_bottom) / $row_height)) - 16 + 2 * $lane}]
    } else {
      set row_index [expr {int(round(($y - $core_bottom) / $row_height)) + $lane / 8}]
      set x [expr {$channel_left + 1.0 + ($lane % 8) * 1.3}]
    }
    set name [format "channel_repeater_%s_%d" [string map {[ _ ] ""} [$bterm getName]] $index]
    set inst [odb::dbInst_create $block $repeater_master $name]
    set next_net [odb::dbNet_create $block ${name}_net]
    if {$outward} {
      $bterm connect $next_net
      [$inst findITerm A] connect $port_net
      [$inst findITerm Y] connect $next_net
    } else {
      $partition_pin disconnect
      $partition_pin connect $next_net
      [$inst findITerm A] connect $port_net
      [$inst findITerm Y] connect $next_net
    }
    set port_net $next_net
    place_repeater $inst [expr {round($x * $dbu)}] [expr {round(($core_bottom + $row_index * $row_height) * $dbu)}]
    incr index
  }
  puts [format "Channel repeaters: %s, %d" [$bterm getName] $index]
  incr lane
}

# POWER GRID
source flow/rdv_top/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_floorplan.odb
report_design_area
