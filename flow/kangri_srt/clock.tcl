# ============================================================================
# clock.tcl : partition clock taps, port budgets, then repair
# ============================================================================

# ---------------------------------------------------------------- partition clock taps
# The tree builder drives the partition clock pins from a macro tree that it
# balances to the spine's registers, so a partition's own flops ran behind
# the spine's by its whole insertion delay (pins at 1,290 ps against a
# register mean of 600 ps at SS, trial t2). Each partition pin is moved to
# the tree node near it whose arrival is the spine's mean less the
# partition's insertion delay, read from its view's clock tree path arcs.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc view_insertion {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set values {}
  foreach {match kind} [regexp -all -inline {timing_type : (m[ai][nx])_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[-0-9.]+"\)} $text] {
    regexp {values\("([-0-9.]+)"\)} $match -> value
    lappend values $value
  }
  if {[llength $values] != 2} {
    utl::error FLW 730 "$path has [llength $values] clock tree path arcs on its clock pin, not 2"
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc rise_arrival {pin corner} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found core_clk $corner]} {
    return {}
  }
  return [sta::time_sta_ui [dict get $found core_clk $corner]]
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set insertion  [view_insertion $::env(CARRIER_SLOW_LIB)]
set spine_mean [mean_clock_arrival core_clk slow]
set target     [expr {$spine_mean - $insertion}]
utl::info FLW 731 [format "Spine register mean %.1f ps, partition insertion %.1f ps, tap target %.1f ps." \
  $spine_mean $insertion $target]

set block [ord::get_db_block]
set nodes {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set arrival [rise_arrival [get_pins [$inst getName]/Y] slow]
  if {$arrival ne {}} {
    lassign [$inst getLocation] x y
    lappend nodes [list $inst $output $arrival $x $y]
  }
}

set reach [ord::microns_to_dbu 150.0]
set pin_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
# The pin buffer, driven from a tap up to 150 um away, took 83 to 115 ps
# at SS in the trial, so the tap target is that much earlier.
set buffer_delay 100.0
set target [expr {$target - $buffer_delay}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "srt_carrier"} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  set best_cost 1e30
  foreach node $nodes {
    lassign $node driver net arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {abs($arrival - $target)}]
    if {$cost < $best_cost} {
      set best $node
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    utl::error FLW 732 "No clock tree node within 150 um of [$inst getName]/clk"
  }
  lassign $best driver net arrival

  # A buffer at the pin drives the partition's root, because the tap wire
  # alone left 760 ps of slew at the pin (run 109).
  set buffer [odb::dbInst_create $block $pin_buffer "[$inst getName]_clock_buffer"]
  set pin_net [odb::dbNet_create $block "[$inst getName]_clock"]
  $pin_net setSigType CLOCK
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $pin_net
  $pin connect $pin_net
  utl::info FLW 733 [format "%s/clk on %s (%.1f ps before the move) through %s." \
    [$inst getName] [$driver getName] $arrival [$buffer getName]]
}

# The macro tree's buffers that drove only the partitions are left without
# loads and removed.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}


# ---------------------------------------------------------------- budgets and repair
# The port budgets count from the mean clock arrival at the port registers,
# which exists only once the tree is built, so the SDC is read again.
source $::env(KANGRI_SDC)

estimate_parasitics -placement

report_clock_skew -setup
report_clock_latency -include_internal_latency

# Repair works on the worst fifth of the failing endpoints. With all of
# them, 1,632 endpoints took about ten iterations a minute, most on paths
# through the partition views that repair cannot change.
set ::env(TNS_END_PERCENT) 20
repair_timing_helper -setup -max_iterations $::env(CTS_SETUP_ITERATIONS)
# Hold repair is capped at a tenth of the instances. Beyond that the misses
# come from the tree itself (the divider's branch ran up to 1,400 ps late in
# run 108), which buffers cannot mend, and they are left to the report.
if {[catch {repair_timing_helper -hold -max_buffer_percent 10} message]} {
  utl::warn FLW 735 "Hold repair stopped: $message"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_min_period
report_tns
report_wns
report_worst_slack -min
