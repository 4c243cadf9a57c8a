# ============================================================================
# clock_lib.tcl : procedures shared by the tree stage and the clock ECO
# ============================================================================

# The mean of the min and max clock tree path arcs on a partition view's
# clock pin, in the view's time unit
proc view_insertion {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set values {}
  foreach {match kind} [regexp -all -inline {timing_type : (m[ai][nx])_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[-0-9.]+"\)} $text] {
    regexp {values\("([-0-9.]+)"\)} $match -> value
    lappend values $value
  }
  if {[llength $values] != 2} {
    utl::error FLW 730 "$path has [llength $values] clock tree path arcs on its clock pin, not 2"
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# A buffer of the given master at (x, y) in um, driven by the input net; it
# returns the buffer's new output net, marked as a clock net
proc add_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Delay buffers between a pin and its net, placed at the pin
proc add_delay {iterm count name} {
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set buffer_name ${name}_delay_[incr ::delay_count]
    $iterm disconnect
    set output [add_buffer BUFx4_ASAP7_75t_L $buffer_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $net]
    $iterm connect $output
  }
}
