# ============================================================================
# eco_open_nets.tcl : a stage that routes the open nets of a routed ECO
# ============================================================================
# For a database that the routed ECO (eco.tcl) wrote before it checked for
# open nets itself (flow/common/open_nets.tcl): run 123 left 196 nets
# without wires. It reads and writes 6_1_fill.odb, as the ECO does.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] open_nets.tcl]

source $::env(LAYER_PARASITICS_FILE)
remove_fillers
route_open_nets $::env(REPORTS_DIR)/6_eco_open_nets_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
