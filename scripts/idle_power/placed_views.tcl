# Usage: FLOW_SETTINGS=... PLACED_ODB=... VIEWS=build/power/NAME openroad -exit scripts/idle_power/placed_views.tcl
# Writes NAME.v and NAME_slow.spef, NAME_fast.spef with placement estimates,
# so that the power run can be tried before the routed views exist.

foreach variable {FLOW_SETTINGS PLACED_ODB} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL: $variable does not name a readable file"
    exit 1
  }
}
if {![info exists ::env(VIEWS)]} {
  puts "FAIL: VIEWS is not set"
  exit 1
}
source flow/common/platform.tcl
source $::env(FLOW_SETTINGS)

load_libraries $flavours $macro_masters $block_views {slow fast}
read_db $::env(PLACED_ODB)
file mkdir [file dirname $::env(VIEWS)]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEWS).v

set_parasitic_model
estimate_parasitics -placement -spef_file $::env(VIEWS).spef
