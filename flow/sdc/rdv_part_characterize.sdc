# Units are ps and fF. Constraints of the partition's check characterization
# (flow/common/characterize.tcl): the clock at the clk port as in every
# mode, the derates of rdv_part.sdc, and every other port at zero delay
# against the clock edge at the port, with no uncertainty and no driver, so
# that the slack at an input pin is the period less the check that the
# timing view must carry. No case analysis: the views serve every mode.
create_clock -name clk -period 1000 [get_ports clk]

# DERATES (the values of rdv_part.sdc)
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set_load 5 [all_outputs]
