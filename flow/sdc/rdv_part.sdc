# Units are ps and fF, as in the ASAP7 Liberty.
# The mode comes from the small file that sources this one: func, bist,
# shift, flow (func timing with scan_en left free for hold repair), or
# abstract (as flow, for the timing views that the top reads).

# PORT BUDGETS
# Every partition pin meets a flop in the top's west or east strip. The
# outside delay of an input is the top flop's clock-to-output (about 80 ps
# at SS), up to 300 um of repeated wire across the 12 um channel at about
# 0.5 ps/um (150 ps), the channel repeater and pin buffer (about 40 ps) and
# 60 ps for clock arrival differences between the levels, rounded up to
# 350 ps. That leaves 620 ps from pin to flop inside, where every input is
# registered near its pin.
# Outputs come straight from flops (about 120 ps with the pin buffer), and
# req_ready feeds the dispatcher's stall decision at the top, which needs
# about 300 ps after the same 190 ps of wire and repeaters. The outside
# delay of an output is therefore 600 ps, leaving the partition 370 ps.
# In shift the budgets are those of the top's scan ports.
set input_budget 350
set output_budget 600
set shift_budget 4000

set request_inputs [get_ports {req_valid req_kind* req_way* req_peer* req_psn* req_queue* req_slot*}]
set miss_outputs [get_ports {miss_valid miss_slot* miss_ways*}]
set hit_outputs [get_ports {hit_valid hit_slot* hit_code* hit_queue*}]
set control_inputs [get_ports {rst_n bist_mode}]
set status_outputs [get_ports {bist_done bist_fail init_done}]

# CLOCKS
# The partition has one clock port. In shift the top's clock mux drives it
# from scan_clk.
if {$::rdv_mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports clk]
  set core_clock scan_clk
} else {
  create_clock -name clk -period 1000 [get_ports clk]
  set core_clock clk
}
set_clock_uncertainty -setup 30 [get_clocks $core_clock]
set_clock_uncertainty -hold 8 [get_clocks $core_clock]

# MODES
switch $::rdv_mode {
  func {
    # Functional mode holds scan shift off at every scan flop and clock gate.
    set_case_analysis 0 [get_ports scan_en]
  }
  bist {
    # BIST mode runs the March engine with scan shift held off.
    set_case_analysis 0 [get_ports scan_en]
    # The BIST request is static for the whole test, so the SRAM wrappers select the BIST side.
    set_case_analysis 1 [get_ports bist_mode]
  }
  shift {
    # Shift mode leaves scan_en free, so its paths to the scan flops and
    # clock gates are timed against scan_clk.
  }
  flow {
    # scan_en switches only in shift, at scan_clk, and shift mode times it
    # there with the 4 ns port budget, so the flow does not build it for
    # 1 GHz.
    set_false_path -setup -from [get_ports scan_en]
  }
}

# DRIVE AND LOAD
# The timing views leave the driver out, because write_timing_model would
# fold its delay into every arc and the top drives the pins itself.
if {$::rdv_mode ne "abstract"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its arcs take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# INTERFACES
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $core_clock]

if {$::rdv_mode eq "shift"} {
  # Every port in shift
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_input_delay {*}$outside -max $shift_budget [all_inputs -no_clocks]
  set_output_delay {*}$outside -min 0 [all_outputs]
  set_output_delay {*}$outside -max $shift_budget [all_outputs]
} else {
  # Request and miss, west edge
  set_input_delay {*}$outside -min 0 $request_inputs
  set_input_delay {*}$outside -max $input_budget $request_inputs
  set_input_delay {*}$outside -min 0 [get_ports miss_ready]
  set_input_delay {*}$outside -max $input_budget [get_ports miss_ready]
  set_output_delay {*}$outside -min 0 [get_ports req_ready]
  set_output_delay {*}$outside -max $output_budget [get_ports req_ready]
  set_output_delay {*}$outside -min 0 $miss_outputs
  set_output_delay {*}$outside -max $output_budget $miss_outputs

  # Hit, east edge
  set_input_delay {*}$outside -min 0 [get_ports hit_ready]
  set_input_delay {*}$outside -max $input_budget [get_ports hit_ready]
  set_output_delay {*}$outside -min 0 $hit_outputs
  set_output_delay {*}$outside -max $output_budget $hit_outputs

  # Reset, BIST and status, south edge
  if {$::rdv_mode ne "bist"} {
    set_input_delay {*}$outside -min 0 $control_inputs
    set_input_delay {*}$outside -max $input_budget $control_inputs
  } else {
    set_input_delay {*}$outside -min 0 [get_ports rst_n]
    set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
  }
  set_output_delay {*}$outside -min 0 $status_outputs
  set_output_delay {*}$outside -max $output_budget $status_outputs

  # Scan, south edge
  set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
  set_input_delay {*}$outside -max $input_budget [get_ports {scan_in* scan_en}]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
  set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
}
