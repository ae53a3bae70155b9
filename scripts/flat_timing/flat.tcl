source scripts/flat_timing/design.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
set name ${mode}_$corner
set problems {}

read_libraries $corner $::env(FLAT_LIBERTY)
set unlinked [read_netlists rdv_top $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_NETLIST)]
if {[llength $unlinked]} {
  lappend problems "[llength $unlinked] link problems, such as [lrange $unlinked 0 2]"
}
read_parasitics $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF)
set missing [unannotated_drivers]
if {[llength $missing]} {
  lappend problems "[llength $missing] drivers of loaded nets unannotated, such as [lrange $missing 0 2]"
}

# A design that is not fully linked and annotated is not timed. Paths
# through the gaps can take very long and their slack means nothing.
if {[llength $problems]} {
  set summary [open $report_dir/$name.summary w]
  foreach problem $problems {
    puts $summary "problem $problem"
  }
  close $summary
  exit
}

# CONSTRAINTS
# With a built tree the clocks are propagated before the port delays are
# set, so that these count from the mean arrival at the registers.
set ::rdv_mode $mode
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc scripts/flat_timing/flat.sdc
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

sta::redirect_string_begin
check_setup -verbose -no_clock -loops -generated_clocks
set setup_text [string trim [sta::redirect_string_end]]
if {$setup_text ne ""} {
  lappend problems "check_setup: [lindex [split $setup_text \n] 0]"
}

# SUMMARY
# An empty design gives a slack of 1e30, which the summary reads as none.
proc ps {seconds} {
  if {abs($seconds) > 1.0} {
    return none
  }
  return [format %.1f [expr {$seconds * 1e12}]]
}

# The worst crossing is read from pin slacks, the worst path through each
# pin. Path search with -through on the partition pins did not end within
# 15 minutes at FF with propagated clocks.
proc worst_pin {side pins} {
  set worst {}
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || abs($slack) > 1e6} continue
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  if {![llength $worst]} {
    return [list none -]
  }
  return [list [format %.1f [lindex $worst 0]] [lindex $worst 1]]
}

# Into a partition: the loads inside on each input. Out of one: the loads
# outside on each output, which only paths from the partition reach.
set part_inputs {}
set part_outputs {}
foreach pin [get_pins [lmap part $partitions { string cat $part/* }]] {
  if {[get_property $pin lib_pin_name] eq "clk"} continue
  set inside [get_nets -quiet [get_full_name $pin]]
  set outside [get_nets -quiet -of_objects $pin]
  if {[get_property $pin direction] eq "input"} {
    foreach load [get_pins -quiet -of_objects $inside] {
      if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
        lappend part_inputs $load
      }
    }
  } else {
    foreach load [get_pins -quiet -of_objects $outside] {
      if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
        lappend part_outputs $load
      }
    }
    foreach port [get_ports -quiet -of_objects $outside] {
      lappend part_outputs $port
    }
  }
}

set summary [open $report_dir/$name.summary w]
puts $summary "setup_wns [ps [sta::worst_slack_cmd max]]"
puts $summary "setup_tns [ps [sta::total_negative_slack_cmd max]]"
puts $summary "hold_wns [ps [sta::worst_slack_cmd min]]"
puts $summary "hold_tns [ps [sta::total_negative_slack_cmd min]]"
foreach {label side pins} [list into_setup max $part_inputs out_setup max $part_outputs \
                             into_hold min $part_inputs out_hold min $part_outputs] {
  puts $summary "$label [worst_pin $side $pins]"
}
foreach problem $problems {
  puts $summary "problem $problem"
}
close $summary

# REPORTS
set fields {-fields {slew cap fanout} -format full_clock_expanded -digits 1}
report_checks -path_delay max -group_path_count 5 {*}$fields > $report_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 {*}$fields > $report_dir/${name}_hold.rpt
puts [exec cat $report_dir/$name.summary]
