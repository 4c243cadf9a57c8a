# ============================================================================
# abstract.tcl : LEF and SS timing view of a placed block
# ============================================================================

# Only the slow corner is loaded. With several corners in one session the
# written view takes the slow clock-to-output at every corner.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# The view is written from the functional SDC without port drivers, which
# the timing model would otherwise count into every arc.
set ::carrier_abstract 1
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(LAYER_PARASITICS_FILE)

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

report_clock_skew -setup
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3

file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_ss \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_ss.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
