# CLOCK TREE
set clock_source_pin clk
set clock_source_cells {u_clock_mux.u_mux u_clock_mux.u_select_inv}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_trunk_buffer BUFx12f_ASAP7_75t_L   ;# trunk repeaters and strip taps
set clock_trunk_spacing 35.0     ;# um between trunk repeaters
set clock_tap_inset 4.0          ;# um from the horizontal channel's end into a strip
set root_gate_pattern *u_clock_gate.u_icg
set root_gate_cell ICGx4_ASAP7_75t_R
set clock_routing_layers M4-M7
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
set delay_buffer_cell BUFx2_ASAP7_75t_R  ;# small stages for delay chains
set delay_stage_estimate 30      ;# ps at SS, one stage of that cell
set clock_balance_percentile 90  ;# branches are delayed towards this register arrival
set clock_balance_tolerance 10   ;# ps
set clock_max_wire_length 50     ;# um; at 30 um the top took 191 repeaters and 140 ps more insertion
set cts_max_slew 60              ;# ps, the builder's target; sign-off allows 60 ps at TT
set clock_buffer_padding 4       ;# sites on each side of a clock buffer
set hold_margin 8
# Setup repair cloned the east root gate and a register-level gate after the
# tree, and the clone drove six flops with 89 ps of clock slew at SS.
# The placement stage's repair cloned another gate in the east strip
# (clone_1_u_east/_986_), whose six flops read 62.9 ps at TT, and named its
# nets with a '/' that the flow's SPEF reader could not match.
set setup_repair_options {-skip_gate_cloning}
# Placement-stage repair buffered gated clock nets before the tree
# (max_length4390 and wire4389 in the east bank, 76 ps of port skew), so
# clock nets are kept from repair in every stage.
set protect_clock_nets 1
# ECO hold repair: the head_part[1] to req_valid[1] path read +8.1 ps
# after repair and -2.4 ps after the full reroute, so the stage repairs hold
# with 15 ps; it put 100 ps of hold buffers on slowpath_ready's shared net,
# behind which a clock-gate enable missed setup by 53.9 ps, so no hold
# buffer may leave a path under 20 ps of setup slack.
set eco_hold_options {-hold_margin 15 -setup_margin 20}
# Nets over the partitions whose load pins read over this at SS (on the
# placement estimate) after ECO repair get a strong driver; sign-off's
# limit is 320 ps.
set eco_slew_target 250
set detach_macro_clocks 1          ;# SRAMs onto the register tree
set reorder_scan_chains 1        ;# shift hops in order of clock arrival

# ROUTING
set routing_adjustment 0.25
# repair_design legalizes its own repeaters, and on routes it failed on
# four of them on long nets over the partitions (DPL-0036), which the
# placement stage had already repeated. It repairs slew and capacitance
# here, but no longer breaks long wires.
set route_repair_options {-max_wire_length 1000}
