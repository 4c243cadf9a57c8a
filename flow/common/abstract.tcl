# ============================================================================
# abstract.tcl : LEF and one corner's timing view of a block
# ============================================================================

# One corner a session. With several corners loaded the written view takes
# the slow clock-to-output at every corner.
set corner [expr {[info exists ::env(ABSTRACT_CORNER)] ? $::env(ABSTRACT_CORNER) : "ss"}]
set corner_libs [dict create ss SLOW_LIB_FILES ff FAST_LIB_FILES tt TYPICAL_LIB_FILES]
foreach lib $::env([dict get $corner_libs $corner]) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# The view is written from the functional SDC without port drivers, which
# the timing model would otherwise count into every arc.
set ::carrier_abstract 1
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Routed views take the extracted parasitics, placed ones an estimate
set_propagated_clock [all_clocks]
if {[info exists ::env(ABSTRACT_SPEF)]} {
  set parasitics [list read_spef $::env(ABSTRACT_SPEF)]
} else {
  set parasitics [list estimate_parasitics -placement]
}
eval $parasitics
set_clock_latency -source 0 [all_clocks]

report_clock_skew -setup
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3

file mkdir $::env(ABSTRACT_DIR)
set view $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view.model.lib

# The model's port arcs, set to the partition's own figures port by port
# (view_ports.tcl, scripts/correct_view.py): measured at the first load of
# the model's output tables. A placed view keeps the model's arcs: before
# the tree the clock is one unbuffered net, and on run 023's placement a
# port's earliest and latest paths lay 242 ps apart (median), against
# 17 ps routed.
if {![info exists ::env(ABSTRACT_SPEF)]} {
  file copy -force $view.model.lib $view.lib
} else {
  set fh [open $view.model.lib]
  set model_text [read $fh]
  close $fh
  if {![regexp {index_1\s*\(\s*"\s*([0-9.eE+-]+)} $model_text -> first_load]} {
    error "abstract: no output table in $view.model.lib"
  }
  set here [file dirname [file normalize [info script]]]
  source $here/view_ports.tcl
  view_ports_write $view.ports.tsv [get_full_name [lindex [all_clocks] 0]] \
    [get_property [lindex [all_clocks] 0] period] $first_load $parasitics
  puts [exec python3 $here/../../scripts/correct_view.py $view.model.lib $view.ports.tsv $view.lib]
}

# Full-outline blockages
# Every listed layer and every routing layer up to MAX_ROUTING_LAYER is
# blocked over the whole outline, because the tool's own blockages end at
# the stage's outermost shapes and the early and routed LEFs must match.
proc abstract_um {value dbu} {
  set text [format %.4f [expr {double($value) / $dbu}]]
  return [string trimright [string trimright $text 0] .]
}

proc abstract_full_obs {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set rect [join [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
                    {abstract_um $v $dbu}] " "]

  set fh [open $path]
  set lines [split [string trimright [read $fh] "\n"] "\n"]
  close $fh
  set start [lsearch -exact $lines "  OBS"]
  if {$start < 0} { error "abstract: no OBS in $path" }
  set end [lsearch -exact -start $start $lines "  END"]
  if {$end < 0} { error "abstract: OBS without END in $path" }

  set listed {}
  foreach line [lrange $lines $start $end] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} { lappend listed $name }
  }
  set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set obs [list "  OBS"]
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    set routing [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top}]
    if {$routing || $name in $listed} {
      lappend obs "    LAYER $name ;" "     RECT  $rect ;"
    }
  }
  lappend obs "  END"
  set lines [lreplace $lines $start $end {*}$obs]
  set fh [open $path w]
  puts $fh [join $lines "\n"]
  close $fh
}

set lef $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef
abstract_full_obs $lef
