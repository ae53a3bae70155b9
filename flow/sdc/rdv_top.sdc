# Units are ps and fF, as in the ASAP7 Liberty.
# The mode comes from the small file that sources this one: func, bist,
# shift, or flow (both clocks, scan_mode and scan_en left free).

# PORT BUDGETS
# Outside delays from the specification's limits, against the mean clock
# arrival at the top's own registers.
set header_budget 450
set verdict_budget 400
set slow_path_budget 500
set other_budget 500
set shift_budget 4000

set header_inputs [get_ports {hdr_valid hdr_data*}]
set verdict_outputs [get_ports {verdict_valid verdict_data*}]
set slow_path_outputs [get_ports {slowpath_valid slowpath_data*}]

# CLOCKS
# The clock mux wrapper at the clk input selects scan_clk when scan_mode is
# 1. Each mode defines the clock that the mux passes.
if {$::rdv_mode ne "shift"} {
  create_clock -name clk -period 1000 [get_ports clk]
  set_clock_uncertainty -setup 30 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]
}
if {$::rdv_mode in {shift flow}} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 30 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
}

# MODES
switch $::rdv_mode {
  func {
    # Functional mode: the mux passes clk, and scan shift is held off.
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  bist {
    # BIST mode: the mux passes clk, and scan shift is held off.
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    # The BIST request is static for the whole test, so the SRAM wrappers select the BIST side.
    set_case_analysis 1 [get_ports bist_mode]
  }
  shift {
    # Shift mode: the mux passes scan_clk. scan_en is left free, so its paths
    # to the scan flops and clock gates are timed against scan_clk.
    set_case_analysis 1 [get_ports scan_mode]
  }
  flow {
    # Both clocks leave the mux here, but only one at a time in silicon.
    set_clock_groups -physically_exclusive -group clk -group scan_clk
    # scan_en switches only in shift, at scan_clk, and shift mode times it
    # there with the 4 ns port budget, so the flow does not build it for
    # 1 GHz.
    set_false_path -setup -from [get_ports scan_en]
    # scan_mode is held by case analysis in every sign-off mode (0 in func
    # and bist, 1 in shift), so its path through the scan-out gates into
    # scan_out exists in the flow mode only; the flow does not build it.
    set_false_path -setup -from [get_ports scan_mode] -to [get_ports scan_out*]
    # Hold into a partition read 11 ps worse in flat timing than against
    # its timing view, so the flow repairs those paths with 12 ps more.
    set_clock_uncertainty -hold 20 [get_pins u_part*/clk]
  }
}

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The queue SRAM has a typical view only, so its arcs take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# RESET
# rst_n is asynchronous and meets only the reset synchronizer, which
# resolves it within the cycle after the bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset, which the synchronizer samples.
set_false_path -hold -from [get_ports rst_n]

# INTERFACES
source /opt/signoff/sdc.tcl
set data_inputs [all_inputs -no_clocks]
set data_inputs [lsearch -all -inline -not -exact $data_inputs [get_ports rst_n]]

if {$::rdv_mode eq "shift"} {
  set outside [at_mean_arrival scan_clk]

  # Every port in shift
  set_input_delay {*}$outside -min 0 $data_inputs
  set_input_delay {*}$outside -max $shift_budget $data_inputs
  set_output_delay {*}$outside -min 0 [all_outputs]
  set_output_delay {*}$outside -max $shift_budget [all_outputs]
} else {
  set outside [at_mean_arrival clk]

  # Header in, west edge
  set_input_delay {*}$outside -min 0 $header_inputs
  set_input_delay {*}$outside -max $header_budget $header_inputs
  set_output_delay {*}$outside -min 0 [get_ports hdr_ready]
  set_output_delay {*}$outside -max $header_budget [get_ports hdr_ready]

  # Verdict out, east edge
  set_input_delay {*}$outside -min 0 [get_ports verdict_ready]
  set_input_delay {*}$outside -max $verdict_budget [get_ports verdict_ready]
  set_output_delay {*}$outside -min 0 $verdict_outputs
  set_output_delay {*}$outside -max $verdict_budget $verdict_outputs

  # Slow path out, north edge
  set_input_delay {*}$outside -min 0 [get_ports slowpath_ready]
  set_input_delay {*}$outside -max $slow_path_budget [get_ports slowpath_ready]
  set_output_delay {*}$outside -min 0 $slow_path_outputs
  set_output_delay {*}$outside -max $slow_path_budget $slow_path_outputs

  # Scan and BIST, south edge
  set south_inputs [get_ports {scan_mode scan_en scan_in* bist_mode}]
  if {$::rdv_mode eq "bist"} {
    set south_inputs [get_ports {scan_mode scan_en scan_in*}]
  }
  set_input_delay {*}$outside -min 0 $south_inputs
  set_input_delay {*}$outside -max $other_budget $south_inputs
  set_output_delay {*}$outside -min 0 [get_ports {scan_out* bist_done bist_fail}]
  set_output_delay {*}$outside -max $other_budget [get_ports {scan_out* bist_done bist_fail}]
}
