set design rdv_top
set flavours {LVT RVT}
set macro_masters {fakeram_256x64}
set block_masters {rdv_part}
set block_views {build/rdv_part/rdv_part.lef build/rdv_part/rdv_part_CORNER.lib}
set flow_sdc flow/sdc/rdv_top_flow.sdc

# FLOORPLAN
# Four partitions in a 2x2 cluster with plain channels between them, a
# west strip for ingress, dispatch, header store and slow path, and an east
# strip for the crossbar skid buffers, the queue banks and the verdict
# buffer. The north row is R0 and the south row MX, so that the partitions'
# pins face the horizontal channel.
set channel_width 12.0
set channel_limit 12.0           ;# widest plain channel allowed
set west_strip 20.0
set east_strip 36.0
set core_margin 2.16             ;# eight rows
set sram_arrangement east_column
set sram_halo 1.0

# PINS
set pin_sides {
  west  {hdr_valid hdr_ready hdr_data*}
  east  {verdict_valid verdict_ready verdict_data*}
  north {slowpath_valid slowpath_ready slowpath_data*}
  south {clk scan_clk rst_n scan_mode scan_en scan_in* scan_out* bist_mode bist_done bist_fail}
}
set side_layers {west M4 east M4 north M5 south M5}
set south_half_sides {}
set middle_pins {clk scan_clk rst_n}    ;# at the foot of the vertical channel

# ROUTING
# Top signals may cross the partitions on M7 only.
set min_routing_layer M2
set max_routing_layer M7
# The first detailed route only feeds the ECO stage's extraction, and that
# stage routes the level again from the start. Its first pass already lays
# every net's wires (9,217 markers left, 27 of the 109 minutes of four
# passes), so it stops there.
set first_route_iterations 0
set supply_pin_layer M9

# SCAN
# The reset synchronizer's flops stay plain and off the chains.
set scan_chains 4
set scan_flop_masters {SDFHx*}
set scan_keep {*u_reset_sync* *u_reset.sync_rst_n*}

# PLACEMENT
# The partitions count as cells in the resizer's utilization, which starts
# above 80% at the top, while the strips themselves stay near half full.
set place_density 0.60
set repair_max_utilization 95

# BUMPS
# One array on a 50 um pitch over the whole outline, first site at 25 um in
# x and y, with VDD and VSS on alternate sites in both directions. Each bump
# feeds the M9 straps under its 16 um pad.
set bump_pitch 50.0
set bump_origin {25.0 25.0}
set bump_pad 16.0
