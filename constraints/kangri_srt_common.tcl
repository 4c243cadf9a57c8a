# ============================================================================
# kangri_srt_common.tcl : margins, drivers and port budgets
# ============================================================================

# Each mode's SDC sets core_clock, axi_clock and scan_budget before it
# sources this file. Times in ps, loads in fF.

# ============================================================================
# Margins
# ============================================================================

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it gets twice the derate. At this
# level it lies inside the partitions and is present only when the flat
# netlist is read.
set sram_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $sram_cells] > 0} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Carrier ports on the core clock
# ============================================================================

set carrier_inputs  [get_ports {meas_valid* meas_bin* meas_data*}]
set carrier_outputs [get_ports {tap_valid* tap_bin* tap_data* axi_phase}]

set outside [at_mean_arrival $core_clock]
set_input_delay  {*}$outside -max 810 $carrier_inputs
set_input_delay  {*}$outside -min 0   $carrier_inputs
set_output_delay {*}$outside -max 810 $carrier_outputs
set_output_delay {*}$outside -min 0   $carrier_outputs

# ============================================================================
# AXI4-Lite slave
# ============================================================================

set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* \
  s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* \
  s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]

set outside [at_mean_arrival $axi_clock]
set_input_delay  {*}$outside -max 1250 $axi_inputs
set_input_delay  {*}$outside -min 0    $axi_inputs
set_output_delay {*}$outside -max 1250 $axi_outputs
set_output_delay {*}$outside -min 0    $axi_outputs

# ============================================================================
# Scan ports
# ============================================================================

set outside [at_mean_arrival $core_clock]
set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$outside -min 0            [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]

# ============================================================================
# Asynchronous resets
# ============================================================================

# rst_n and axi_rst_n are asynchronous and reach only the first stage of
# their synchronizers, so they get a bound on their wiring and no hold
# check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
