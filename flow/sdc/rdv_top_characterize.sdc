# Units are ps and fF. Constraints of the top's check characterization for
# its hand-off views (flow/common/characterize.tcl): the functional clock
# at the clk port, the derates of rdv_top.sdc, and every other port at
# zero delay against the clock edge at the port, with no uncertainty and
# no driver. The views are functional, like the top's abstract SDC.
create_clock -name clk -period 1000 [get_ports clk]

# MODE
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES (the values of rdv_top.sdc)
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORTS
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set_load 5 [all_outputs]

# RESET
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
