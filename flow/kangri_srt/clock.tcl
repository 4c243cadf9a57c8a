# ============================================================================
# clock.tcl : partition and divider branches, port budgets, then repair
# ============================================================================

# ---------------------------------------------------------------- measurement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(KANGRI_ROOT)/flow/kangri_srt/clock_lib.tcl

proc pin_arrival {pin {required 1}} {
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found core_clk slow]} {
    if {$required} {
      utl::error FLW 736 "No core_clk arrival at [get_full_name $pin]"
    }
    return {}
  }
  return [sta::time_sta_ui [dict get $found core_clk slow]]
}

proc rise_arrival {iterm {required 1}} {
  sta::worst_slack_cmd max
  return [pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $required]
}

proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# ---------------------------------------------------------------- branch cells
# Buffers no more than 90 um apart down the spine column, the last at the
# end. Stages of 45 um (run 124) took 36 ps each on the placement estimate
# against 50 ps for 90 um, so the BUFx12's own delay dominates a stage: the
# partition pins came 71 ps later, the spine's registers were delayed to
# match, and the global routes still put the pins 58 ps later than the
# estimate, as with 90 um stages (57 ps, run 121).
proc add_chain {name x from to input} {
  set steps [expr {max(1, int(ceil(abs($to - $from) / 90.0)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set y [expr {$from + ($to - $from) * $step / double($steps)}]
    set net [add_buffer BUFx12_ASAP7_75t_L ${name}_$step $x $y $net]
  }
  return $net
}

proc add_register_delay {port_net count} {
  foreach iterm [$port_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ![string match partition_clock_root* $name]} {
      add_delay $iterm $count register_clock_root
    }
  }
}

set block [ord::get_db_block]
set ::delay_count 0

# ---------------------------------------------------------------- register groups
# The flow times the AXI registers on core_clk through the divider's gate
# (constraints/kangri_srt.sdc), so they are found behind the gate and kept
# apart from the core registers' mean.
source $::env(KANGRI_SDC)
set axi_registers {}
set axi_names [dict create]
foreach cell [gated_registers $divider_output] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      lappend axi_registers $pin
      dict set axi_names [get_full_name $pin] 1
    }
  }
}
set core_registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property [$pin instance] ref_name] ne "srt_carrier" && ![dict exists $axi_names [get_full_name $pin]]} {
    lappend core_registers $pin
  }
}
utl::info FLW 747 "[llength $core_registers] core and [llength $axi_registers] AXI register clock pins."

# ---------------------------------------------------------------- targets
# The partitions' registers lie behind their own tree, so their clock pins
# are held that far ahead of the spine's register mean.
set insertion  [view_insertion $::env(CARRIER_SLOW_LIB)]
set spine_mean [mean_arrival $core_registers]
set target     [expr {$spine_mean - $insertion}]
utl::info FLW 731 [format "Spine register mean %.1f ps, partition insertion %.1f ps, pin target %.1f ps." \
  $spine_mean $insertion $target]

set port_net [[$block findBTerm clk] getNet]
set port_y [ord::dbu_to_microns [[[$block findBTerm clk] getBBox] yMin]]

set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "srt_carrier"} {
    lappend partition_pins [$inst findITerm clk]
  }
}
if {[llength $partition_pins] != 8} {
  utl::error FLW 737 "Found [llength $partition_pins] partition clock pins, not 8"
}

# ---------------------------------------------------------------- partition branch
# The stock tree put the partition pins on a macro tree balanced to the
# spine's registers, and taps off its nodes reached the pins 192 to 640 ps
# after the edge (run 111). The pins get a branch of their own from the
# port instead, an H down the spine column with equal wire to every pin,
# then delay buffers up to the target.
set heights {}
set column_x 0.0
foreach pin $partition_pins {
  lassign [$pin getAvgXY] found x y
  lappend heights [ord::dbu_to_microns $y]
  set column_x [expr {$column_x + [ord::dbu_to_microns $x] / 8.0}]
}
set heights [lsort -real -unique $heights]
if {[llength $heights] != 4} {
  utl::error FLW 738 "Partition clock pins lie at [llength $heights] heights, not 4"
}
lassign $heights low_0 low_1 high_0 high_1
set lower  [expr {($low_0 + $low_1) / 2.0}]
set upper  [expr {($high_0 + $high_1) / 2.0}]
set center [expr {($lower + $upper) / 2.0}]
set root_y [expr {$port_y - 6.0}]

set root_net  [add_buffer BUFx12_ASAP7_75t_L partition_clock_root $column_x $root_y $port_net]
set trunk_net [add_chain partition_clock_trunk $column_x $root_y $center $root_net]
set upper_net [add_chain partition_clock_upper $column_x $center $upper $trunk_net]
set lower_net [add_chain partition_clock_lower $column_x $center $lower $trunk_net]
set row_nets [dict create]
foreach height $heights index {0 1 2 3} {
  set from [expr {$index < 2 ? $lower : $upper}]
  set net  [expr {$index < 2 ? $lower_net : $upper_net}]
  dict set row_nets $height [add_chain partition_clock_row$index $column_x $from $height $net]
}

# A BUFx12 beside each pin drives the partition's root, since a tap wire
# alone left 760 ps of slew there (run 109).
set pin_buffers {}
foreach pin $partition_pins {
  set name [[$pin getInst] getName]
  lassign [$pin getAvgXY] found x y
  set height [ord::dbu_to_microns $y]
  $pin disconnect
  set pin_net [add_buffer BUFx12_ASAP7_75t_L ${name}_clock_buffer \
    [ord::dbu_to_microns $x] $height [dict get $row_nets $height]]
  $pin connect $pin_net
  lappend pin_buffers [[$block findInst ${name}_clock_buffer] findITerm A]
}

# ---------------------------------------------------------------- delays
# One BUFx4 is measured first, then the rest are added in whole steps.
# Every branch can only be made later, so the steps round down.
estimate_parasitics -placement
set root_input [[$block findInst partition_clock_root] findITerm A]
set before [rise_arrival [lindex $partition_pins 0]]
add_delay $root_input 1 partition_clock_root
estimate_parasitics -placement
set step [expr {[rise_arrival [lindex $partition_pins 0]] - $before}]
utl::info FLW 740 [format "One delay buffer adds %.1f ps at SS." $step]

set latest 0.0
foreach pin $partition_pins {
  set latest [expr {max($latest, [rise_arrival $pin])}]
}

# The branch to the pins took 473 ps in trial t3, more than the target
# leaves when the partition's tree is slow. The register tree is then
# delayed at its root by the difference and one step more, which moves the
# target with it and leaves the pins a step to be padded in.
if {$latest > $target} {
  set count [expr {int(ceil(($latest - $target) / $step)) + 1}]
  add_register_delay $port_net $count
  estimate_parasitics -placement
  set spine_mean [mean_arrival $core_registers]
  set target     [expr {$spine_mean - $insertion}]
  utl::info FLW 743 [format "Register tree delayed by %d buffers: mean %.1f ps, pin target %.1f ps." \
    $count $spine_mean $target]
}

# ---------------------------------------------------------------- divider tap
# The stock tree hung the divider's gate on a leaf of a tree balanced to the
# registers, so the AXI registers ran 570 ps behind the core registers
# (run 111 at SS). The gate takes the x4 size and moves to the register
# tree node near it that leaves the AXI registers just ahead of the core
# mean, which also keeps most of their clock path common with the core's.
set divider [$block findInst u_spine/u_clock_reset/u_divider_gate/u_icg]
if {$divider eq "NULL"} {
  utl::error FLW 739 "The divider's clock gate u_spine/u_clock_reset/u_divider_gate/u_icg is missing"
}
$divider swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set divider_clock [$divider findITerm CLK]
estimate_parasitics -placement
set divider_delay [expr {[mean_arrival $axi_registers] - [rise_arrival $divider_clock]}]
# The gate's own load on the node and the removal of the stock macro tree
# moved the AXI mean by 15 to 25 ps in trial t3, so the node is chosen one
# delay step early and the delays below make up the rest.
set wanted [expr {$spine_mean - $divider_delay - $step}]

# Latest register tree node within 150 um of the gate that arrives by wanted
proc divider_node {divider_clock wanted} {
  set block [ord::get_db_block]
  lassign [$divider_clock getAvgXY] found divider_x divider_y
  set reach [ord::microns_to_dbu 150.0]
  set own [$divider_clock getNet]
  set best {}
  set best_arrival -1.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match partition_clock_* $name] || [string match *_clock_buffer* $name]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || $output eq $own} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $divider_x) + abs($y - $divider_y) > $reach} {
      continue
    }
    set arrival [rise_arrival [$inst findITerm Y] 0]
    if {$arrival ne {} && $arrival <= $wanted && $arrival > $best_arrival} {
      set best $output
      set best_arrival $arrival
    }
  }
  if {$best eq {}} {
    utl::error FLW 744 "No register tree node within 150 um of the divider's gate arrives before [format %.1f $wanted] ps"
  }
  return [list $best $best_arrival]
}

lassign [divider_node $divider_clock $wanted] best best_arrival
$divider_clock disconnect
$divider_clock connect $best
utl::info FLW 745 [format "Divider gate on %s (%.1f ps) for a gate-to-register delay of %.1f ps." \
  [$best getName] $best_arrival $divider_delay]

# ---------------------------------------------------------------- orphans
# Tree buffers that drove only the moved pins are left without loads.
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

# ---------------------------------------------------------------- divider tap check
# A gate whose AXI registers end more than half a step behind the spine
# mean moves to a node earlier by that lateness and one step, because the
# delays below can only make them later.
for {set retry 0} {$retry < 3} {incr retry} {
  estimate_parasitics -placement
  set spine_mean [mean_arrival $core_registers]
  set late [expr {[mean_arrival $axi_registers] - $spine_mean}]
  if {$late <= $step / 2.0} {
    break
  }
  set wanted [expr {[rise_arrival $divider_clock] - $late - $step}]
  lassign [divider_node $divider_clock $wanted] best best_arrival
  $divider_clock disconnect
  $divider_clock connect $best
  utl::info FLW 751 [format "AXI registers %.1f ps behind the spine mean: divider gate moved to %s (%.1f ps)." \
    $late [$best getName] $best_arrival]
}

# ---------------------------------------------------------------- pin and divider delays
# Removing the stock macro tree moved the pins by up to 40 ps in trial t3,
# so the delays are settled in rounds. A late pin delays the register tree
# (and with it the divider's tap), an early one gets its own buffers.
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set spine_mean [mean_arrival $core_registers]
  set target     [expr {$spine_mean - $insertion}]
  set latest 0.0
  foreach pin $partition_pins {
    set latest [expr {max($latest, [rise_arrival $pin])}]
  }
  set late [expr {int(floor(($latest - $target) / $step + 0.5))}]
  if {$late > 0} {
    utl::info FLW 746 [format "Round %d: pins %.1f ps behind the target, %d register tree delays." \
      $round [expr {$latest - $target}] $late]
    add_register_delay $port_net $late
    continue
  }

  set added 0
  foreach pin $partition_pins buffer_input $pin_buffers {
    set count [expr {int(floor(($target - [rise_arrival $pin]) / $step + 0.5))}]
    if {$count > 0} {
      add_delay $buffer_input $count [[$pin getInst] getName]
      incr added $count
    }
  }
  set axi_mean [mean_arrival $axi_registers]
  set count [expr {int(floor(($spine_mean - $axi_mean) / $step + 0.5))}]
  if {$count > 0} {
    add_delay $divider_clock $count divider_clock
    incr added $count
  }
  utl::info FLW 741 [format "Round %d: spine mean %.1f ps, AXI mean %.1f ps, %d delays added." \
    $round $spine_mean $axi_mean $added]
  if {$added == 0} {
    break
  }
}

# ---------------------------------------------------------------- port registers
# Sign-off holds the registers on port paths within 30 ps of their clock's
# mean, and the stock tree left the axi_phase register 68.6 ps late (run
# 113). A port register more than a delay step off the mean moves to the
# register tree node within 100 um that arrives last before the mean, and
# delays make up the rest. Test ports stay out, since every register is on
# a scan_en path in the flow.
estimate_parasitics -placement
set functional_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]] && [get_full_name $port] ni {test_mode rst_n axi_rst_n}} {
    lappend functional_inputs $port
  }
}
set functional_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend functional_outputs $port
  }
}
set port_cells [dict create]
foreach path_end [find_timing_paths -from $functional_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [[$path_end pin] instance]] 1
}
foreach path_end [find_timing_paths -to $functional_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [[[[$path_end path] start_path] pin] instance]] 1
}

set spine_mean [mean_arrival $core_registers]
set moved 0
foreach pin $core_registers {
  if {![dict exists $port_cells [get_full_name [$pin instance]]]} {
    continue
  }
  set arrival [pin_arrival $pin]
  if {abs($arrival - $spine_mean) <= $step} {
    continue
  }
  set iterm [[$block findInst [get_full_name [$pin instance]]] findITerm CLK]
  if {$iterm eq "NULL"} {
    continue
  }
  lassign [$iterm getAvgXY] found register_x register_y
  set best {}
  set best_arrival -1.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match partition_clock_* $name] || [string match *_clock_buffer* $name] || [string match *_delay_* $name]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $register_x) + abs($y - $register_y) > [ord::microns_to_dbu 100.0]} {
      continue
    }
    set node_arrival [rise_arrival [$inst findITerm Y] 0]
    if {$node_arrival ne {} && $node_arrival <= $spine_mean - 5.0 && $node_arrival > $best_arrival} {
      set best $output
      set best_arrival $node_arrival
    }
  }
  if {$best eq {}} {
    utl::warn FLW 748 "No tree node for the port register [get_full_name [$pin instance]] at [format %.1f $arrival] ps"
    continue
  }
  $iterm disconnect
  $iterm connect $best
  estimate_parasitics -placement
  set count [expr {int(floor(($spine_mean - [rise_arrival $iterm]) / $step + 0.5))}]
  if {$count > 0} {
    add_delay $iterm $count port_register
  }
  estimate_parasitics -placement
  utl::info FLW 749 [format "Port register %s from %.1f ps to %.1f ps against %.1f ps." \
    [get_full_name [$pin instance]] $arrival [rise_arrival $iterm] $spine_mean]
  incr moved
}
utl::info FLW 750 "$moved port registers moved, [dict size $port_cells] cells on port paths."

estimate_parasitics -placement
foreach pin $partition_pins {
  utl::info FLW 733 [format "%s/clk at %.1f ps against %.1f ps." \
    [[$pin getInst] getName] [rise_arrival $pin] $target]
}
utl::info FLW 742 [format "AXI register mean %.1f ps against %.1f ps, %d delay buffers in all." \
  [mean_arrival $axi_registers] $spine_mean $::delay_count]
global_connect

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
# A hold repair that runs out of buffers (RSZ-0060) leaves its misses to
# the report rather than stopping the flow.
if {[catch {repair_timing_helper -hold} message]} {
  utl::warn FLW 735 "Hold repair stopped: $message"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_min_period
report_tns
report_wns
report_worst_slack -min
