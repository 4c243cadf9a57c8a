# ============================================================================
# view_ports.tcl : each port's own clock-to-output and check values
# ============================================================================
#
# Sourced by abstract.tcl after write_timing_model, in the same session.
# The timing model writes each output arc from the port's latest path, at
# nominal delay, with the partition's clock pin driven by an ideal edge.
# The top then reads hold on the partition's outputs from that late path,
# and flat timing found it up to about 45 ps early of what the view
# gives. Its check arcs are nominal as well, while the top derates only
# delay arcs. This measures, port by port, the figures that the top needs,
# and writes them beside the view for scripts/correct_view.py:
#
#   port rf kind value_ps
#   out_min  : earliest arrival at an output, nominal delays, at the
#              first load of the view's tables
#   out_max  : the latest, for the record
#   hold     : check value at an input from the late clock and the early
#              data, derated as in the SDC, without clock uncertainty
#   setup    : the same from the early clock and the late data
#
# Times count from the clock edge at the clk port. Inputs take a zero
# input delay on the bare clock and outputs a zero output delay, so the
# SDC's port budgets do not enter.

proc view_ports_arrival {pin rf min_max} {
  set ends [find_timing_paths -${rf}_to $pin -path_delay $min_max \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} { return "" }
  set points [get_property [lindex $ends 0] points]
  return [get_property [lindex $points end] arrival]
}

proc view_ports_slack {pin rf min_max} {
  set ends [find_timing_paths -${rf}_from $pin -path_delay $min_max \
              -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc view_ports_checks {fh inputs period tag} {
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set hold [view_ports_slack $port $rf min]
      set setup [view_ports_slack $port $rf max]
      if {$hold ne ""}  { puts $fh "$name $rf hold$tag [format %.4f [expr {-$hold}]]" }
      if {$setup ne ""} { puts $fh "$name $rf setup$tag [format %.4f [expr {$period - $setup}]]" }
    }
  }
}

# path: table to write; clock_name: the partition's clock; period in ps;
# load: the output load of the measurement, the view's first table index;
# parasitics: the command that reads or estimates the wires again. A load
# set after read_spef is not timed until the SPEF is read again: the first
# run of this script measured at the SDC's 5 fF while it set 1.44 fF.
proc view_ports_write {path clock_name period load parasitics} {
  set clock [get_clocks $clock_name]
  set clk_name [get_full_name [lindex [get_property $clock sources] 0]]
  set outputs [all_outputs]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne $clk_name} { lappend inputs $port }
  }
  set_clock_uncertainty 0 [all_clocks]
  set_output_delay 0 -clock $clock $outputs
  set_input_delay 0 -clock $clock $inputs
  set_load $load $outputs
  eval $parasitics

  set fh [open $path w]
  puts $fh "# port rf kind value_ps, written by flow/common/view_ports.tcl"
  puts $fh "# load $load"
  view_ports_checks $fh $inputs $period ""
  # The top derates the view's delay arcs itself: outputs at nominal delay
  unset_timing_derate
  foreach port $outputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach mm {min max} {
        set arrival [view_ports_arrival $port $rf $mm]
        if {$arrival ne ""} { puts $fh "$name $rf out_$mm [format %.4f $arrival]" }
      }
    }
  }
  close $fh
}
