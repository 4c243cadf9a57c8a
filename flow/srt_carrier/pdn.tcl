# ============================================================================
# pdn.tcl : carrier power grid, followpins and M5 straps
# ============================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# The M5 straps are the partition's supply pins. The top joins them from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.236

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ---------------------------------------------------------------- SRAM grid
# The core straps run on over the SRAMs and drop onto their M4 rails.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells fakeregfile_128x64 -halo {0 0 0 0}

add_pdn_connect -grid sram -layers {M4 M5}
