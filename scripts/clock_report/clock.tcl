source scripts/flat_timing/design.tcl
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set problems {}

# DESIGN
# The partition is timed alone from its own clock port, the top flat with
# the partition netlist under each instance.
read_libraries $corner $::env(CLOCK_LIBERTY)
if {$level eq "rdv_part"} {
  set unlinked [read_netlists rdv_part "" $::env(CLOCK_PART_NETLIST)]
  read_parasitics $::env(CLOCK_PART_SPEF) ""
  read_sdc flow/sdc/rdv_part_func.sdc
} else {
  set unlinked [read_netlists rdv_top $::env(CLOCK_PART_NETLIST) $::env(CLOCK_TOP_NETLIST)]
  read_parasitics $::env(CLOCK_TOP_SPEF) $::env(CLOCK_PART_SPEF)
  set ::rdv_mode func
  read_sdc scripts/flat_timing/flat.sdc
}
if {[llength $unlinked]} {
  lappend problems "[llength $unlinked] link problems, such as [lrange $unlinked 0 2]"
}
set missing [unannotated_drivers]
if {[llength $missing]} {
  lappend problems "[llength $missing] drivers of loaded nets unannotated, such as [lrange $missing 0 2]"
}

# A design that is not fully linked and annotated gives no tree figures.
if {[llength $problems]} {
  set summary [open $::env(CLOCK_REPORTS)/${level}_$corner.summary w]
  foreach problem $problems {
    puts $summary "problem $problem"
  }
  close $summary
  exit
}

# The derates are taken off, so that each arrival is the tree's own
# insertion delay at the corner and not an on-chip variation bound.
set_propagated_clock [all_clocks]
unset_timing_derate
sta::worst_slack_cmd max

# ARRIVALS
# Late arrival of the rising edge in ps, or an empty string for a pin that
# no clock reaches.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

set groups {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set name [get_full_name $inst]
  set kind [expr {[string match fakeram* [get_property $inst ref_name]] ? "SRAMs" : "flops"}]
  if {$level eq "rdv_part"} {
    set group "rdv_part $kind"
  } elseif {[regexp {^(u_part\d)/} $name -> part]} {
    set group "$part $kind, flat"
  } else {
    set group "rdv_top $kind"
  }
  set time [arrival $pin]
  if {$time eq ""} {
    lappend problems "no clock reaches [get_full_name $pin]"
    continue
  }
  dict lappend groups $group $time
}

# The partition's clock port: its first loads inside the instance.
if {$level eq "rdv_top"} {
  foreach part $partitions {
    set times {}
    foreach pin [get_pins -quiet -of_objects [get_nets $part/clk]] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
      set time [arrival $pin]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      lappend problems "no clock reaches $part/clk"
      continue
    }
    dict lappend groups "rdv_top partition clock pins" [tcl::mathfunc::min {*}$times]
  }
}

# SUMMARY
set summary [open $::env(CLOCK_REPORTS)/${level}_$corner.summary w]
dict for {group times} $groups {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $summary [format "group {%s} %d %.1f %.1f %.1f %.1f" $group [llength $times] $low $mean $high [expr {$high - $low}]]
}
foreach problem $problems {
  puts $summary "problem $problem"
}
close $summary
report_clock_latency -digits 1 > $::env(CLOCK_REPORTS)/${level}_${corner}_latency.rpt
report_clock_skew -digits 1 > $::env(CLOCK_REPORTS)/${level}_${corner}_skew.rpt
puts [exec cat $::env(CLOCK_REPORTS)/${level}_$corner.summary]
