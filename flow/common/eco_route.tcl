# ============================================================================
# eco_route.tcl : detailed route of a routed ECO, in a session of its own
# ============================================================================
# Reads the database that the repair session (eco.tcl) wrote, with the
# global routes of the changed nets and their old wires removed, and routes
# it with no timing graph or extraction loaded.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_placed.odb 6_eco_placed.sdc
source [file join [file dirname [info script]] eco_wires.tcl]

set block [ord::get_db_block]
if {![grt::have_routes]} {
  utl::error FLW 815 "ECO route: 6_eco_placed.odb holds no global routes."
}

# A pin left without an access point stops the router (DRT-1231, first
# trial of run 016). The nets of the cells around it lose their wires and
# the router runs again. Rerouting every net of the cells on changed nets
# up front instead took 20 times the nets and left 915 violations after
# seven passes (fourth trial).
set log_file $::env(LOG_DIR)/6_eco.log
if {[info exists ::env(RUN_LOG_NAME_STEM)]} {
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
}
for {set attempt 1} {1} {incr attempt} {
  # A marker report every five passes shows where a stalled route stands
  # (runs 127 to 129 were stopped with no report).
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -drc_report_iter_step 5 -verbose 1} message]} {
    break
  }
  set handle [open $log_file]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$attempt > 3 || ![llength $pins]} {
    error $message
  }
  # The router prints the name as the database holds it, escapes and all
  # (run 125: u_spine/u_model_fit/a2_341\[0\]\[11\]$_DFF_P_/SE); an earlier
  # trial found its instance only without them.
  set pin [lindex $pins end]
  set inst "NULL"
  foreach name [list $pin [string map {\\ {}} $pin]] {
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst ne "NULL"} {
      break
    }
  }
  if {$inst eq "NULL"} {
    error "$message: no instance for $pin"
  }
  lassign [$inst getLocation] x y
  set reach [ord::microns_to_dbu 3.0]
  set around {}
  foreach other [$block getInsts] {
    lassign [$other getLocation] other_x other_y
    if {abs($other_x - $x) <= $reach && abs($other_y - $y) <= $reach} {
      lappend around $other
    }
  }
  set retry {}
  reroute_cells $around retry
  destroy_wires $retry
  utl::info FLW 805 "ECO: $pin had no access point, [dict size $retry] nets around it rerouted (attempt $attempt)."
}

# The routed database is saved before the open-net stage, which can start
# from it alone (eco_open_nets.tcl with ECO_OPEN_NETS_ODB=6_eco_routed.odb):
# run 126's first ECO was stopped there, after 2 h 8 min of detailed
# routing, with nothing saved.
orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_routed.sdc

# A net that the repair created and that still has no global route is left
# open by the router (196 nets in run 123, when incremental routing started
# only after the repair); any such net is routed here.
source [file join [file dirname [info script]] open_nets.tcl]
route_open_nets $::env(REPORTS_DIR)/6_eco_open_nets_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
