# ============================================================================
# kangri_srt.sdc : flow constraints of the top level
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1250 [get_ports clk]

# axi_clk is the core clock through the divider's clock gate, enabled every
# other cycle, and sign-off times it as a clock of its own. The flow times
# two corners in one session, where a generated clock takes the slow
# corner's source latency at the fast corner too: phantom hold misses into
# the AXI registers (-253 ps at s_axi_rdata[11] in trial t3, met by 300 ps
# at FF alone) drew thousands of hold buffers. The flow therefore times the
# AXI registers on core_clk through the gate, with the multicycles below.
set divider_gate   [get_cells -hierarchical -filter "ref_name =~ ICG*" *clock_reset*]
set divider_output [get_pins -of_objects $divider_gate -filter "direction == output"]

# Registers behind a clock pin, through the tree's buffers and inverters
proc gated_registers {pin} {
  set found {}
  set frontier [list $pin]
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set library_cell [get_lib_cells -of_objects $cell]
        if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } else {
          lappend found $cell
        }
      }
    }
    set frontier $next
  }
  return $found
}

# ============================================================================
# Margins and ports
# ============================================================================

set core_clock  core_clk
set axi_clock   core_clk
set scan_budget 625
source constraints/kangri_srt_common.tcl

# ============================================================================
# AXI registers
# ============================================================================

# The divider's enable toggles on every core edge, so the gate passes every
# other core edge and an AXI register captures two core periods after an
# AXI register or AXI port launches. Hold stays at the launch edge. Paths
# between the AXI and core registers keep one period, as axi_clk gives them
# in sign-off. Late in an AXI reset the gate passes every core edge, but
# only after the AXI registers have taken their reset and one more divided
# edge has passed, so nothing launched at an AXI register or output changes
# one period before such an edge. The slave's unit testbench asserts it.
set axi_registers [gated_registers $divider_output]
set_multicycle_path -setup 2 -from $axi_registers -to $axi_registers
set_multicycle_path -hold  1 -from $axi_registers -to $axi_registers
set_multicycle_path -setup 2 -from $axi_inputs    -to $axi_registers
set_multicycle_path -hold  1 -from $axi_inputs    -to $axi_registers
set_multicycle_path -setup 2 -from $axi_registers -to $axi_outputs
set_multicycle_path -hold  1 -from $axi_registers -to $axi_outputs

# ============================================================================
# Carrier mask margin
# ============================================================================

# The registers that carrier_mask reaches take 100 ps of setup uncertainty
# in the flow, because the estimates miss much of the long select net and
# the routed ECO cannot time the buffers that it adds there. Sign-off's
# modes keep 40 ps.
set mask_outputs {}
foreach cell [all_registers -cells] {
  if {[string match *carrier_mask* [get_full_name $cell]]} {
    lappend mask_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
}
if {[llength $mask_outputs] == 0} {
  error "kangri_srt.sdc: no carrier_mask register"
}
set mask_clock_pins {}
foreach end [get_fanout -from $mask_outputs -flat -endpoints_only] {
  foreach pin [get_pins -of_objects [get_cells -of_objects $end] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend mask_clock_pins $pin
    }
  }
}
set_clock_uncertainty -setup 100 [lsort -unique $mask_clock_pins]

# ============================================================================
# Test controls
# ============================================================================

# test_mode and scan_en stay free here, so the flow repairs hold on shift
# paths. They change only between shift cycles, which are eight core
# periods long, so setup is taken eight core edges after launch and hold at
# the launch edge. The cycles are counted on the launching core clock,
# because axi_clk registers capture them too.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 625 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0   [get_ports {test_mode scan_en}]
set_multicycle_path -setup -start 8 -from [get_ports {test_mode scan_en}]
set_multicycle_path -hold  -start 7 -from [get_ports {test_mode scan_en}]

# ============================================================================
# Scan ports
# ============================================================================

# The chain ports matter only in shift, where scan_clk is eight core
# periods long. In the functional mode the partitions' chain inputs and
# outputs are gated by scan_en, so sign-off's functional mode sees them
# constant and its shift mode times them at 10 ns.
set_multicycle_path -setup -start 8 -from [get_ports scan_in*]
set_multicycle_path -hold  -start 7 -from [get_ports scan_in*]
set_multicycle_path -setup -end 8 -to [get_ports scan_out*]
set_multicycle_path -hold  -end 7 -to [get_ports scan_out*]
