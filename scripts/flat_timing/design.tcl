source flow/common/platform.tcl

# The kit's combinational Liberty has timing groups on output pins, which the
# platform silences in the flow as well.
suppress_msg 1212

set partitions {u_part0 u_part1 u_part2 u_part3}

# LIBRARIES
# Every flavour of the corner is read, so that a cell of any flavour links.
# The sequential files come from the folder given, where run.sh keeps copies
# with the clock gate mended.
proc read_libraries {corner sequential_dir} {
  global lib_dir
  foreach flavour {LVT RVT SLVT} {
    foreach file [cell_libraries $flavour $corner] {
      if {[string match *_SEQ_* $file]} {
        set file $sequential_dir/[file tail $file]
      }
      read_liberty $file
    }
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeram_256x128.lib
}

# NETLISTS
# Returns a list of problems: a partition that did not link to its netlist
# or a leaf instance without a Liberty cell.
proc read_netlists {top part_netlist top_netlist} {
  global partitions
  if {$part_netlist ne ""} {
    read_verilog $part_netlist
  }
  read_verilog $top_netlist
  link_design $top

  set problems {}
  if {$top eq "rdv_top"} {
    foreach part $partitions {
      set cell [get_cells -quiet $part]
      if {![llength $cell] || ![get_property $cell is_hierarchical]} {
        lappend problems "$part is not linked to a partition netlist"
      }
    }
  }
  foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] eq ""} {
      lappend problems "[get_full_name $inst] ([get_property $inst ref_name]) has no Liberty cell"
    }
  }
  return $problems
}

# PARASITICS
# Each partition copy takes the partition's SPEF under its instance name.
proc read_parasitics {top_spef part_spef} {
  global partitions
  read_spef $top_spef
  if {$part_spef ne ""} {
    foreach part $partitions {
      read_spef -path $part $part_spef
    }
  }
}

# Returns the drivers of loaded nets that the SPEF left out. A driver with
# nothing on its output (a dangling repair buffer) has no net to annotate.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]

  set names {}
  set totals 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ } $line]} {
      incr totals
    } elseif {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  if {$totals != 2} {
    return [list "annotation report unparsed"]
  }

  # A name with escaped brackets is looked up by a search of the whole
  # design, so a long list, which fails anyway, is returned as it stands.
  if {[llength $names] > 1000} {
    return $names
  }
  set missing {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set loaded [loaded [get_nets -quiet -of_objects $pin]]
    } elseif {[llength [get_ports -quiet $name]]} {
      # An unused input port keeps a net of its own name with no pin on it.
      set loaded [loaded [get_nets -quiet $name]]
    } else {
      lappend missing "$name (unparsed)"
      continue
    }
    if {$loaded} {
      lappend missing $name
    }
  }
  return $missing
}

proc loaded {net} {
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}]
}
