set design rdv_part
set flavours {LVT RVT}
set macro_masters {fakeram_256x128}
set block_views {}
set flow_sdc flow/sdc/rdv_part_flow.sdc

# FLOORPLAN
# The SRAM row sets the width and the utilization sets the height.
set utilization 52.0
set utilization_tolerance 2.0
set aspect_limits {0.8 1.25}
set sram_arrangement north_row
set sram_pin_gap 13.0            ;# free track width west of each SRAM
set sram_halo 1.0                ;# keep-out on the other three sides
set core_margin 1.08             ;# die edge to core, four rows

# PINS
# Each side lists glob patterns of port names. The west and east pins stand
# in the southern half.
set pin_sides {
  west  {req_valid req_ready req_kind* req_way* req_peer* req_psn* req_queue* req_slot*
         miss_valid miss_ready miss_slot* miss_ways*}
  east  {hit_valid hit_ready hit_slot* hit_code* hit_queue*}
  south {clk rst_n scan_en scan_in* scan_out* bist_mode bist_done bist_fail init_done}
}
set side_layers {west M4 east M4 south M3}   ;# M5 carries the supply straps
set south_half_sides {west east}
set middle_pins {clk}

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

# SCAN
set scan_chains 2
set scan_flop_masters {SDFHx*}

# PLACEMENT
set place_density 0.60
set repair_max_utilization 70    ;# cells and SRAMs over the core
