# The preamble drops variables that ORFS does not know, so ours are read first.
set hardened_blocks [expr {[info exists ::env(HARDENED_BLOCKS)] ? $::env(HARDENED_BLOCKS) : ""}]
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

# HARDENED BLOCKS
# slang elaborates one module per instance (rdv_part$rdv_top.u_part0 and so
# on). The first copy is emptied and renamed to the block, and every
# instance is pointed at it. The slang black-box switch is not used because
# it leaks the block's genvars onto its instances as parameters.
foreach block $hardened_blocks {
  set copies [split [string trim [tee -q -s result.string select -list-mod =$block\$*]] "\n"]
  if {![llength $copies]} {
    error "hardened block $block has no instance"
  }
  yosys rename [lindex $copies 0] $block
  blackbox $block
  chtype -set $block t:$block\$*
}
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE SYNTHESIS
set synth_args [env_var_or_empty SYNTH_ARGS]
if {$::env(SYNTH_HIERARCHICAL)} {
  synth -run :fine
  convert_liberty_areas
  # Hardened blocks are black boxes without an area; they stay whole anyway.
  foreach box [tee -q -s result.string select -list-mod =A:blackbox] {
    if {![rtlil::has_attr -mod $box gate_cost_equivalent]} {
      rtlil::set_attr -mod -uint $box gate_cost_equivalent 1
    }
  }
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES
# The gates take their enables from the registers, which carry the
# synchronous reset inside the enable. SE is tied low here and joined to
# scan_en by the scan step after placement.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
opt_clean

# FLOPS
# Registers are named after their outputs so that the netlist and the
# scan chains can be read against the RTL.
splitnets
yosys rename -wire t:\$_*DFF*
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC MAPPING
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
