# CLOCK TREE
set root_gate_pattern *u_root_gate.u_icg
set root_gate_cell ICGx4_ASAP7_75t_R
set clock_routing_layers M4-M6
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
set clock_max_wire_length 30     ;# um; a 45 um leaf routed on M2 and M3 reached 85 ps at TT
set delay_buffer_cell BUFx2_ASAP7_75t_R  ;# small stages for the latency chains
set cts_max_slew 60              ;# ps, the builder's target; sign-off allows 60 ps at TT
set clock_buffer_padding 0       ;# sites on each side of a clock buffer
set hold_margin 8                ;# ps, for flat timing at the top
set setup_repair_options {}
set protect_clock_nets 0
set eco_hold_options {-hold_margin 8}
set eco_slew_target 0   ;# no driver strengthening
set detach_macro_clocks 0
set reorder_scan_chains 0

# ROUTING
set routing_adjustment 0.25
set route_repair_options {}
