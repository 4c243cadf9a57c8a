# ============================================================================
# input_hold_eco.tcl : hold delay steps on the carrier inputs
# ============================================================================
# Sourced by the clock tree stage (clock.tcl) before its hold repair, on
# the placement estimate, and by the routed ECO (flow/common/eco.tcl) once
# it has read the SPEF, before any repair. The carrier inputs are held against data 40 ps
# before the partition's mean edge. Their port buffers drive long wires to
# the input registers, and a net that an edit splits keeps no extracted
# wire until it is routed again. On these nets each hold buffer of the
# resizer therefore removed more estimated delay than it added: on run
# 023's database, one BUFx2 at bin_index[1]/D took the FF slack from -17.7
# to -43.2 ps on the estimate, and the resizer left 9 of the 89 inputs
# short. Here every input register short of hold gets BUFx2 steps at its D
# pin, behind the wire, and the count is judged on the SPEF before any
# edit. The steps and the path from the port are then kept from the resizer,
# whose estimate of them lacks that wire.

# One BUFx2 step into a register pin at FF, from the same trial
set step_delay 16.0
set hold_margin $::env(ECO_HOLD_MARGIN)
set block [ord::get_db_block]
set step_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# ---------------------------------------------------------------- short inputs
# The registers that each input reaches through buffers, with the nets and
# buffers on the way. A path that meets other logic first is left to the
# resizer.
proc input_registers {net} {
  lappend ::input_path [sta::sta_to_db_net $net]
  set found {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match {BUF*} $master]} {
      lappend ::input_path [sta::sta_to_db_inst $cell]
      set output [get_pins -of_objects $cell -filter "direction==output"]
      lappend found {*}[input_registers [get_nets -of_objects $output]]
    } elseif {[string match {*DF*} $master] && [get_property $pin lib_pin_name] eq "D"} {
      lappend found $pin
    }
  }
  return $found
}

# A repeated pass releases the paths that the last one kept, since a
# register's pin cannot be moved off a do-not-touch net
if {[info exists input_hold_kept]} {
  foreach object $input_hold_kept {
    $object setDoNotTouch 0
  }
}

sta::worst_slack_cmd max
set ::input_path {}
set registers {}
foreach port [get_ports {meas_valid meas_bin[*] meas_data[*]}] {
  lappend registers {*}[input_registers [get_nets [get_full_name $port]]]
}
set short {}
foreach pin $registers {
  set slack [get_property $pin slack_min]
  if {$slack < $hold_margin} {
    lappend short [list $pin $slack [get_property $pin slack_max]]
  }
}
if {![llength $registers]} {
  utl::error FLW 790 "Input hold ECO: the carrier inputs reach no register."
}

# ---------------------------------------------------------------- steps
# Names count on from the steps already in the block, which an earlier
# pass or the clock tree stage may have added
if {![info exists input_hold_count]} {
  set input_hold_count 0
  foreach inst [$block getInsts] {
    if {[regexp {^input_hold_([0-9]+)$} [$inst getName] -> index] && $index > $input_hold_count} {
      set input_hold_count $index
    }
  }
}
set added 0
set input_hold_kept $::input_path
foreach entry $short {
  lassign $entry pin slack setup
  set count [expr {int(ceil(($hold_margin - $slack) / $step_delay))}]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set input [$iterm getNet]
    set name input_hold_[incr input_hold_count]
    incr added
    set step [odb::dbInst_create $block $step_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $step setLocation $x $y
    $step setPlacementStatus PLACED
    $iterm disconnect
    [$step findITerm A] connect $input
    [$step findITerm Y] connect $output
    $iterm connect $output
    lappend input_hold_kept $step $output
  }
  utl::info FLW 791 [format "Input hold ECO: %s takes %d steps (hold %.1f ps, setup %.1f ps)." \
    [get_full_name $pin] $count $slack $setup]
}

# The whole path from the port stays as it is: the resizer's estimate of a
# split net lacks its wire, and on the first trial its hold repair added
# 37 ps at FF on these paths after the steps, leaving 1.9 ps of setup at
# SS on that estimate.
foreach object $input_hold_kept {
  $object setDoNotTouch 1
}
utl::info FLW 792 "Input hold ECO: $added steps on [llength $short] of [llength $registers] input registers."
