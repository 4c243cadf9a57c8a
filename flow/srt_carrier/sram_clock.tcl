# ============================================================================
# sram_clock.tcl : SRAM clock gates fed from an earlier tree level
# ============================================================================

# The tree builder balances each SRAM clock gate's input with the register
# clock pins, so the SRAM clock came one gate and one channel wire after
# the registers that launch the SRAM inputs. With the SRAM's own 50 ps of
# hold, every write data pin then needed several hold buffers, and in run
# 145 5,245 of them filled the channel mouths, where the global route
# overflowed. Each gate is therefore moved up the tree, one clock buffer
# at a time, until its input arrives SRAM_CLOCK_ADVANCE ps (slow corner)
# before it did. The SRAM write paths give up the same time, and the read
# data reach their registers that much earlier.
if {![info exists ::env(SRAM_CLOCK_ADVANCE)]} {
  set ::env(SRAM_CLOCK_ADVANCE) 80
}

proc pin_arrivals {pin} {
  return [format "%.1f / %.1f ps" \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

estimate_parasitics -placement
report_worst_slack -max

set moves {}
foreach macro_pin [get_pins -hierarchical {*/u_macro/wclk */u_macro/rclk}] {
  set gated_net [get_nets -of_objects $macro_pin]
  set gate_out  [get_pins -of_objects $gated_net -filter "direction==output"]
  if {[llength $gate_out] != 1} {
    utl::warn FLW 914 "No clock gate drives [get_full_name $macro_pin]."
    continue
  }
  set gate      [get_cells -of_objects $gate_out]
  set gate_clk  [get_pins -of_objects $gate -filter "lib_pin_name==CLK"]
  set own       [get_property $gate_clk arrival_max_rise]
  set before    [pin_arrivals $macro_pin]

  # Walk up through clock buffers only
  set target ""
  set net [get_nets -of_objects $gate_clk]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set buffer [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $buffer ref_name]]} {
      break
    }
    set buffer_in [get_pins -of_objects $buffer -filter "direction==input"]
    set net [get_nets -of_objects $buffer_in]
    if {$own - [get_property $buffer_in arrival_max_rise] >= $::env(SRAM_CLOCK_ADVANCE)} {
      set target $net
      break
    }
  }

  if {$target eq ""} {
    utl::warn FLW 911 "No tree level $::env(SRAM_CLOCK_ADVANCE) ps ahead of [get_full_name $gate_clk]."
    continue
  }
  lappend moves [list $macro_pin $gate_clk $target $before]
}

# Reconnection
foreach move $moves {
  lassign $move macro_pin gate_clk target before
  set iterm [sta::sta_to_db_pin $gate_clk]
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $target]
}
estimate_parasitics -placement

foreach move $moves {
  lassign $move macro_pin gate_clk target before
  utl::info FLW 912 "[get_full_name $macro_pin] on [get_full_name $target]: slow / fast arrival $before before, [pin_arrivals $macro_pin] after."
}
utl::info FLW 913 "SRAM clock gates moved up the tree: [llength $moves]."
