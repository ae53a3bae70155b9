# Units are ps and fF, as in the ASAP7 Liberty.
# ::rdv_mode is func, shift or bist. The top's constraints hold the clocks,
# the ports, the reset bound and the derates. Only what the partitions'
# own constraints add on their pins is repeated here.
# Note that sta has no database to tell macros by, so the mean clock
# arrival that the port budgets count from takes in the SRAMs and the
# partitions' registers, which the top's own sign-off leaves out. Port paths
# here differ from sign-off's by the difference of the two means.
source flow/sdc/rdv_top.sdc

# DERATES
# The partitions' SRAM has a typical view only, so its arcs take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PARTITIONS
if {$::rdv_mode eq "bist"} {
  # The top samples bist_mode and hands each partition a registered copy, so
  # the port's case analysis stops at that flop. The BIST request is static
  # for the whole test, as in the partition's own BIST constraints.
  set_case_analysis 1 [get_pins {u_part0/bist_mode u_part1/bist_mode u_part2/bist_mode u_part3/bist_mode}]
}
