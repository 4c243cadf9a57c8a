# ============================================================================
# srt_carrier_common.tcl : margins, drivers and loads of every mode
# ============================================================================

# ---------------------------------------------------------------- port groups
set carrier_inputs  [get_ports {meas_valid meas_bin[*] meas_data[*]}]
set carrier_outputs [get_ports {tap_valid tap_bin[*] tap_data[*]}]
set spine_inputs    [get_ports {rst_n model_valid model_data[*] cfg_*}]
set spine_outputs   [get_ports {mom_valid mom_complete mom_data[*] sts_event[*] sts_init_busy}]
set static_inputs   [get_ports {carrier_id[*] test_mode scan_en}]
set test_inputs     [get_ports {scan_in[*]}]
set test_outputs    [get_ports {scan_out[*]}]

# ---------------------------------------------------------------- margins
set hold_uncertainty 10
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has only a typical view, so its own derate is doubled.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------- drivers and loads
# The timing view of the partition is written without port drivers, because
# the top times its own buffers into the partition pins.
if {![info exists ::carrier_abstract] || !$::carrier_abstract} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
