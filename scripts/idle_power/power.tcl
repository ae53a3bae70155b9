# Usage: CORNER=slow|fast PART_NETLIST=... TOP_NETLIST=... PART_SPEF=... TOP_SPEF=... VCD=... sta -exit scripts/idle_power/power.tcl
# sta passes no arguments to a script, so the inputs come from the environment.

foreach variable {PART_NETLIST TOP_NETLIST PART_SPEF TOP_SPEF VCD} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL: $variable does not name a readable file"
    exit 1
  }
}
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
  puts "FAIL: CORNER must be slow or fast"
  exit 1
}
source flow/common/platform.tcl

# The kit's timing groups on output ports and the later FF SIMPLE release's
# extra arcs are known and harmless here.
suppress_msg 1212 1111

# LIBRARIES
# One corner a session. The SRAMs have one view for every corner.
set kit_corner [dict get {slow SS fast FF} $::env(CORNER)]
foreach flavour {LVT RVT} {
  foreach file [cell_libraries $flavour $kit_corner] {
    read_liberty $file
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN
# The partition netlist stands under each u_partN of the top, so the
# design is timed as one hierarchy, with each level's own parasitics.
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rdv_top
set parts [lsort [lmap inst [get_cells -filter "ref_name == rdv_part" *] {get_full_name $inst}]]
if {[llength $parts] != 4} {
  puts "FAIL: expected four partitions, found [llength $parts]"
  exit 1
}
set ::rdv_mode func
read_sdc flow/sdc/rdv_top_func.sdc
read_spef $::env(TOP_SPEF)
foreach part $parts {
  read_spef -path $part $::env(PART_SPEF)
}

# ACTIVITY
read_vcd -scope rdv_tb/dut $::env(VCD)
report_activity_annotation

# POWER BY LEVEL
# Every leaf instance of a kit cell counts, clock tree and clock gates
# included. The SRAMs are macros and are left out.
set scene [sta::cmd_scene]
set levels [concat top $parts]
foreach level $levels {
  set sums($level) {0 0 0 0}
  set counts($level) 0
}
foreach inst [get_cells -hierarchical *] {
  set ref [get_property $inst ref_name]
  if {![string match *_ASAP7_75t_* $ref]} continue
  set name [get_full_name $inst]
  set level top
  foreach part $parts {
    if {[string match $part/* $name]} {
      set level $part
      break
    }
  }
  set sums($level) [lmap sum $sums($level) value [sta::instance_power $inst $scene] {expr {$sum + $value}}]
  incr counts($level)
}
foreach level $levels {
  puts [format "POWER %s %d %s" $level $counts($level) [join $sums($level)]]
}

# The kit cells' sum must equal the sequential, combinational and clock
# groups of the design report.
puts "GROUPS BEGIN"
report_power -format json -digits 6
puts "GROUPS END"
