# Setup and hold checks at a level's input pins, with the level's derates,
# at two input slews, for the timing views of that level.
# write_timing_model (abstract.tcl) leaves every derate out and writes its
# checks at a single input slew of 0 ps. At the partition's req_peer[15]
# the derates alone are worth 58.7 ps of the worst path's setup slack at SS,
# and 200 ps of input slew adds 47 ps to its setup check. This session reads
# the routed level with its parasitics and one corner, and, for each input
# pin and data edge, takes
#   setup check = period - setup slack at the pin
#   hold check  = - hold slack at the pin
# with the pin at zero delay against the clock edge at the clk port and no
# uncertainty (which the level above adds), at an input slew of 0 ps and
# at the slew limit that the views give the input pins. The table it
# writes is merged into the view by flow/common/view_checks.py.
# CHARACTERIZE_DERATE=0 sets every derate to 1, for a comparison with
# write_timing_model's own checks.
source flow/common/platform.tcl
source $::env(FLOW_SETTINGS)
set build_dir $::env(BUILD_DIR)
set corner $::env(ABSTRACT_CORNER)
set period 1000.0
# The input slew limit of the views: the checks are tabled at 0 ps and at
# this slew, and view_checks.py gives every characterized input pin this
# max_transition, so that the level above keeps its pins within the table.
set view_input_slew_limit 250

load_libraries $flavours $macro_masters $block_views [list $corner]
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc flow/sdc/${design}_characterize.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CHARACTERIZE_DERATE)] && $::env(CHARACTERIZE_DERATE) eq "0"} {
  foreach edge {-early -late} {
    set_timing_derate $edge -cell_delay 1.0
    set_timing_derate $edge -net_delay 1.0
    foreach master $macro_masters {
      set_timing_derate $edge -cell_delay 1.0 [get_lib_cells */$master]
    }
  }
}
read_spef $build_dir/6_final.spef

set out [open $::env(CHARACTERIZE_OUT) w]
puts $out "# pin slew setup_rise setup_fall hold_rise hold_fall (ps), corner $corner, written by flow/common/characterize.tcl"
set inputs [get_ports -filter "direction == input"]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach slew [list 0 $view_input_slew_limit] {
  set_input_transition $slew [all_inputs -no_clocks]
  foreach port $inputs {
    set name [get_full_name $port]
    if {[lsearch -exact $clock_ports $name] >= 0} continue
    set row [list $name $slew]
    foreach {prop kind} {slack_max_rise setup slack_max_fall setup slack_min_rise hold slack_min_fall hold} {
      set slack [get_property $port $prop]
      if {$slack eq "" || abs($slack) > 1e20} {
        lappend row -
      } elseif {$kind eq "setup"} {
        lappend row [format %.3f [expr {$period - $slack}]]
      } else {
        lappend row [format %.3f [expr {-$slack}]]
      }
    }
    puts $out $row
  }
}
close $out
