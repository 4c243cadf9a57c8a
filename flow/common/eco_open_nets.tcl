# ============================================================================
# eco_open_nets.tcl : a stage that routes the open nets of a routed ECO
# ============================================================================
# For a database that the routed ECO (eco.tcl) wrote before it checked for
# open nets itself (flow/common/open_nets.tcl): run 123 left 196 nets
# without wires. It reads 6_1_fill.odb, or the database that
# ECO_OPEN_NETS_ODB names in the results folder (6_eco_routed.odb, which the
# ECO saves after its detailed route), and writes 6_1_fill.odb, as the ECO
# does.

source $::env(SCRIPTS_DIR)/load.tcl
set start 6_1_fill
if {[info exists ::env(ECO_OPEN_NETS_ODB)] && $::env(ECO_OPEN_NETS_ODB) ne ""} {
  set start [file rootname $::env(ECO_OPEN_NETS_ODB)]
}
load_design $start.odb $start.sdc
source [file join [file dirname [info script]] open_nets.tcl]

source $::env(LAYER_PARASITICS_FILE)
remove_fillers
route_open_nets $::env(REPORTS_DIR)/6_eco_open_nets_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
