# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] eco_wires.tcl]

set block [ord::get_db_block]

# ---------------------------------------------------------------- cell positions
# Unchanged cells are locked around legalization, so only new and resized
# cells move. Each cell's pin connections are kept too: a pin swap changes
# neither place nor master, and run 023's first SPEF ECO left the six nets
# of its three swapped cells open (sign-off lvs and parasitics).
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [pin_nets $inst]]
}

# ---------------------------------------------------------------- macro clock gates
# An ICGx1 gate drives each SRAM clock pin at 230 to 410 ps of slew at SS
# (run 013 after the tree), far above a clock pin's limit, so every gate
# that drives a macro takes the x4 size.
set stronger [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set resized 0
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] || [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      $inst swapMaster $stronger
      incr resized
      break
    }
  }
}
utl::info FLW 802 "ECO: $resized macro clock gates resized to ICGx4."

# ---------------------------------------------------------------- parasitics
# A database read from disk has no global routes, which the repair and the
# incremental routers need (RSZ-0074 in the first trial), so they are built
# anew. ECO_PARASITICS then chooses what the resizer judges its moves on:
#   global_route  the estimate on those routes. With no estimate it fell
#                 back to wire load models (EST-0027) and saw only 72 of
#                 the routed slew misses. A SPEF read beside that estimate
#                 stops the resizer (EST-0104). Run 022's partition ECO saw
#                 setup at -8.8 ps and no slew miss on it, and left -25.2 ps
#                 and 2 slew misses on the routes.
#   spef          the routed database's extraction (6_routed.spef, saved by
#                 the final stage), read once for each corner. Run 119's top
#                 read +2.1 ps of setup on its global routes and -67.6 ps at
#                 sign-off; on this SPEF OpenROAD read -67.6 ps as sign-off
#                 did. Nets that the repair creates have no parasitics until
#                 they are routed.
set parasitics global_route
if {[info exists ::env(ECO_PARASITICS)]} {
  set parasitics $::env(ECO_PARASITICS)
}
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
remove_fillers
global_route -congestion_iterations 30
# Incremental routing starts before any edit, so that the nets that the
# clock step and the repair create get global routes too. Started after the
# repair (runs 123 and 126), it saw only the nets of cells that
# legalization moved: run 123 left 196 nets without wires and run 126 380,
# which the open-net stage below then routed with a whole global route and
# detailed passes over the whole die.
global_route -start_incremental
switch -- $parasitics {
  global_route {
    estimate_parasitics -global_routing
  }
  spef {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_routed.spef
    }
  }
  default {
    utl::error FLW 809 "ECO_PARASITICS must be global_route or spef, not '$parasitics'."
  }
}
utl::info FLW 810 "ECO: repair judged on $parasitics parasitics."

report_worst_slack -max
report_worst_slack -min
report_tns
utl::info FLW 806 "ECO: [sta::max_slew_violation_count] slew misses before repair, on $parasitics parasitics."

# ---------------------------------------------------------------- input hold
# The carrier inputs' hold delay, judged on the same parasitics: a
# partition adds it (flow/srt_carrier/input_hold_eco.tcl), and the top
# removes its own share before its clock step (flow/kangri_srt/input_hold_eco.tcl).
if {[info exists ::env(ECO_INPUT_HOLD_TCL)] && $::env(ECO_INPUT_HOLD_TCL) ne ""} {
  source $::env(ECO_INPUT_HOLD_TCL)
  report_worst_slack -min
}

# ---------------------------------------------------------------- clock
# The top sets its register tree's delay on these parasitics before any
# repair (flow/kangri_srt/clock_eco.tcl); a partition has no such step.
if {[info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
  source $::env(ECO_CLOCK_TCL)
  utl::info FLW 811 "ECO: after the clock step, before repair:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  # A trial of the clock step alone ends here, with nothing written
  if {[info exists ::env(ECO_STOP_AFTER_CLOCK)] && $::env(ECO_STOP_AFTER_CLOCK)} {
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay max -group_path_count 5 -format end
    utl::info FLW 812 "ECO: stopped after the clock step (ECO_STOP_AFTER_CLOCK)."
    exit
  }
}

# ---------------------------------------------------------------- slew, load and fanout
# The flow repairs slew only at placement (SKIP_INCREMENTAL_REPAIR), where
# the estimated wires left 3 misses; the routed wires of run 013 left 1,211
# pins over 320 ps, on the Booth select nets of the multipliers (one
# inverter driving 74 pins) and the test_mode and scan_en trees.
# ECO_SLEW_MARGIN (percent of the limit) leaves room for the 5% late derate,
# which the resizer's slews appear to leave out: run 130's partition kept two pins at
# 322.4 and 320.1 ps against 320 ps through two passes of this repair. With
# 10% a trial fixed the second; the first, at the far end of 68 um of wire
# from an INVx2 whose own output slew is 245 ps, stayed.
set slew_margin 0
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  set slew_margin $::env(ECO_SLEW_MARGIN)
}
repair_design -verbose -slew_margin $slew_margin

# The last-gasp moves stay on: without them run 023's repair stopped at
# -2.2 ps (RSZ-0062).
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $::env(ECO_SETUP_ITERATIONS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# The input hold step's objects are released after the repair: global_connect
# skips a cell marked do-not-touch, and run 130 left the supply pins of its
# 170 steps unconnected that way.
if {[info exists input_hold_kept]} {
  foreach object $input_hold_kept {
    $object setDoNotTouch 0
  }
}

# ---------------------------------------------------------------- scan inputs on split nets
# A net that the repair split keeps the extracted wire of all its old
# loads, so the loads left on it look slower than they are. Each scan input
# left on such a net takes ECO_SCAN_HOLD_STEPS delay cells, which cost a
# scan hop no setup that matters.
set scan_hold_steps 0
if {[info exists ::env(ECO_SCAN_HOLD_STEPS)]} {
  set scan_hold_steps $::env(ECO_SCAN_HOLD_STEPS)
}
if {$scan_hold_steps > 0} {
  set split [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [dict exists $before [[$driver getInst] getName]]} {
        dict set split [$net getName] $net
      }
    }
  }
  set step_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set padded_pins 0
  set scan_steps 0
  dict for {name net} $split {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SI"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      for {set index 0} {$index < $scan_hold_steps} {incr index} {
        set step_name scan_hold_[incr scan_steps]
        set step [odb::dbInst_create $block $step_master $step_name]
        set output [odb::dbNet_create $block ${step_name}_net]
        $step setLocation $x $y
        $step setPlacementStatus PLACED
        set input [$iterm getNet]
        $iterm disconnect
        [$step findITerm A] connect $input
        [$step findITerm Y] connect $output
        $iterm connect $output
      }
      incr padded_pins
      utl::info FLW 816 "ECO: scan input [[$iterm getInst] getName]/SI on split net $name takes $scan_hold_steps delay cells."
    }
  }
  utl::info FLW 817 "ECO: [dict size $split] nets split by the repair, $padded_pins scan inputs on them, $scan_steps delay cells."
}

utl::info FLW 803 "ECO: after repair, before routing (estimated wires on changed nets):"
report_worst_slack -max
report_worst_slack -min
report_tns
utl::info FLW 804 "ECO: [sta::max_slew_violation_count] slew misses before routing."
# A trial of the repair ends here, with nothing written
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  report_check_types -max_slew -max_capacitance -violators
  utl::info FLW 813 "ECO: stopped before routing (ECO_STOP_BEFORE_ROUTE)."
  exit
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# ECO_PADDING sites are kept free beside every new cell, so that no new
# cell abuts a standing one. The top's routed ECOs (runs 126, 128 and 129)
# stopped on DRT-1231 at u_model_fit/a2_341[0][11]/SE, whose M2 pin runs
# nearly the cell's width, and whose west neighbour in run 121 was a filler
# that the ECO removes.
set padding 0
if {[info exists ::env(ECO_PADDING)]} {
  set padding $::env(ECO_PADDING)
}
set padded {}
if {$padding > 0} {
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend padded [$inst getName]
    }
  }
  set_placement_padding -instances [get_cells $padded] -left $padding -right $padding
  utl::info FLW 814 "ECO: $padding free sites beside each of [llength $padded] new cells."
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[llength $padded]} {
  set_placement_padding -instances [get_cells $padded] -left 0 -right 0
}

# ---------------------------------------------------------------- changed nets
# Wires of every net on a new, moved, resized or reconnected cell, and of
# every net that such a cell left, are removed, so the incremental routers
# connect them again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master pins
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]
        && $pins eq [pin_nets $inst]} {
      continue
    }
    foreach pin $pins {
      set net [$block findNet [string range $pin [expr {[string first = $pin] + 1}] end]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}

global_route -end_incremental

# With ECO_REROUTE = all, every signal net is routed again on this
# session's global routes, because standing wires can block pin access and
# leave markers that the router never clears.
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set changed [$net getName] $net
    }
  }
}
destroy_wires $changed
utl::info FLW 801 "ECO: [dict size $changed] nets rerouted."

# The detailed route runs in a session of its own (eco_route.tcl), which
# holds no timing graph and no extraction: the partition of run 135 took
# 45.3 GB of the machine's 47 GB in its detailed route alone.
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_placed.sdc
