# ============================================================================
# sram_clock.tcl : SRAM clocks ahead of the registers
# ============================================================================

# The tree builder gives the twelve SRAM clock gates a tree of their own and
# delays it by a chain of buffers until the SRAM clock pins meet the
# register mean (run 147: 486 ps against 496 ps at SS, 271 against 264 ps
# at FF). The SRAM inputs then need all of the SRAM's 50 ps of hold from
# their data paths, and in run 145 5,245 hold buffers on the write data
# filled the channel mouths, where the global route overflowed. Buffers of
# that chain are therefore taken out, those with the shortest joined wire
# first, until SRAM_CLOCK_ADVANCE ps (SS) of its delay is gone. On run
# 147's tree four buffers (110 ps at SS, 46 ps at FF) left the write data
# 11.7 ps of hold before the flow's margins, so a fifth goes too. The SRAM
# write paths and clock gate enables give up the same time (the enables
# kept 589 ps of setup), and the read data reach their registers that
# much earlier.
if {![info exists ::env(SRAM_CLOCK_ADVANCE)]} {
  set ::env(SRAM_CLOCK_ADVANCE) 130
}

proc pin_arrivals {pin} {
  return [format "%.1f / %.1f ps" \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc pin_location {pin} {
  return [[sta::sta_to_db_pin $pin] getAvgXY]
}

estimate_parasitics -placement
report_worst_slack -max

set macro_pins [get_pins -hierarchical {*/u_macro/wclk */u_macro/rclk}]
set before {}
foreach macro_pin $macro_pins {
  lappend before [pin_arrivals $macro_pin]
}

# Chain buffers above the first SRAM gate: one load, fed by a net with one
# load, so that taking one out changes no other branch
set macro_pin [lindex $macro_pins 0]
set gate_out  [get_pins -of_objects [get_nets -of_objects $macro_pin] -filter "direction==output"]
set gate      [get_cells -of_objects $gate_out]
set pin       [get_pins -of_objects $gate -filter "lib_pin_name==CLK"]
set chain {}
while {1} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    break
  }
  set buffer [get_cells -of_objects $driver]
  if {![string match BUF* [get_property $buffer ref_name]]} {
    break
  }
  set buffer_in  [get_pins -of_objects $buffer -filter "direction==input"]
  set loads_out  [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]
  set loads_in   [get_pins -of_objects [get_nets -of_objects $buffer_in] -filter "direction==input"]
  if {[llength $loads_out] == 1 && [llength $loads_in] == 1} {
    set feed [get_pins -quiet -of_objects [get_nets -of_objects $buffer_in] -filter "direction==output"]
    if {[llength $feed] == 1} {
      lassign [pin_location $feed] found x0 y0
      lassign [pin_location [lindex $loads_out 0]] found x1 y1
      set joined [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set delay [expr {[get_property [lindex $loads_out 0] arrival_max_rise] - [get_property $buffer_in arrival_max_rise]}]
      lappend chain [list $joined $delay $buffer]
    }
  }
  set pin $buffer_in
}

# Removal
set removed 0
set taken 0.0
foreach entry [lsort -integer -index 0 $chain] {
  if {$taken >= $::env(SRAM_CLOCK_ADVANCE)} {
    break
  }
  lassign $entry joined delay buffer
  set inst    [sta::sta_to_db_inst $buffer]
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  utl::info FLW 912 "SRAM clock chain: [$inst getName] taken out, [format %.1f $delay] ps, joined wire [format %.1f [ord::dbu_to_microns $joined]] um."
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  set taken [expr {$taken + $delay}]
  incr removed
}
if {$taken < $::env(SRAM_CLOCK_ADVANCE)} {
  utl::warn FLW 911 "SRAM clock chain: [format %.1f $taken] ps taken out, short of $::env(SRAM_CLOCK_ADVANCE) ps."
}
estimate_parasitics -placement

foreach macro_pin $macro_pins arrivals $before {
  utl::info FLW 913 "[get_full_name $macro_pin]: slow / fast arrival $arrivals before, [pin_arrivals $macro_pin] after."
}
utl::info FLW 914 "SRAM clock chain buffers taken out: $removed."
