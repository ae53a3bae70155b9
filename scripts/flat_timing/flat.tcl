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

proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return [list - - -]
  }
  set end [lindex $ends 0]
  return [list [format %.1f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set part_inputs {}
set part_outputs {}
foreach pin [get_pins [lmap part $partitions { string cat $part/* }]] {
  if {[get_property $pin direction] eq "input"} {
    lappend part_inputs $pin
  } else {
    lappend part_outputs $pin
  }
}

set summary [open $report_dir/$name.summary w]
puts $summary "setup_wns [ps [sta::worst_slack_cmd max]]"
puts $summary "setup_tns [ps [sta::total_negative_slack_cmd max]]"
puts $summary "hold_wns [ps [sta::worst_slack_cmd min]]"
puts $summary "hold_tns [ps [sta::total_negative_slack_cmd min]]"
foreach {label side pins} [list into_setup max $part_inputs out_setup max $part_outputs \
                             into_hold min $part_inputs out_hold min $part_outputs] {
  puts $summary "$label [worst_path $side -through $pins]"
}
foreach problem $problems {
  puts $summary "problem $problem"
}
close $summary

# REPORTS
set fields {-fields {slew cap fanout} -format full_clock_expanded -digits 1}
report_checks -path_delay max -group_path_count 5 {*}$fields > $report_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 {*}$fields > $report_dir/${name}_hold.rpt
foreach {direction pins} [list into $part_inputs out $part_outputs] {
  report_checks -path_delay max -through $pins -group_path_count 5 {*}$fields > $report_dir/${name}_${direction}_setup.rpt
  report_checks -path_delay min -through $pins -group_path_count 5 {*}$fields > $report_dir/${name}_${direction}_hold.rpt
}
puts [exec cat $report_dir/$name.summary]
