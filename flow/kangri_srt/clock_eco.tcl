# ============================================================================
# clock_eco.tcl : the register tree's root delay set again on the extraction
# ============================================================================
# Sourced by the routed ECO (flow/common/eco.tcl) once it has read the
# SPEF, before any repair. The tree stage (clock.tcl) balances the partition
# clock pins against the spine's registers on the placement estimate. On
# run 121's SPEF the partition pins arrived 114 ps (SS) and 100 ps (FF)
# later than that estimate put them, the spine's registers within 7 ps, so
# the partitions captured 74 ps (SS) and 89 ps (FF) after the spine's
# registers launched, and every port path into a partition needed that much
# hold delay. Here the skew between the partitions' registers and the
# spine's register mean is measured on the extraction at every corner, and
# the register tree is delayed at its root by BUFx4 steps, the count that
# leaves the smallest sum of hold misses on the partitions' pins (see
# clock_eco below).
#
# Before that, the partitions' clock pins are balanced among themselves: on
# run 123's SPEF they lay 24 ps apart at FF (u_carrier1 and u_carrier5
# latest, u_carrier2 and u_carrier6 earliest), so one register tree delay
# left the inputs of the late partitions short of hold at FF and the
# outputs of the early ones short of hold at SS. Each early pin gets BUFx4
# steps ahead of its BUFx12 pin buffer, the count that brings it nearest the
# latest pin over the corners.

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(KANGRI_ROOT)/flow/kangri_srt/clock_lib.tcl

# {corner ps}: the partitions' register mean (clock pin arrival plus the
# view's insertion delay) less the spine's register mean; positive where
# the partitions capture after the spine launches.
proc partition_skew {carriers insertion} {
  lassign [::clock_arrival::measure core_clk] name pins means
  if {![dict size $means]} {
    utl::error FLW 762 "Clock ECO: core_clk reaches no spine register."
  }
  set skew [dict create]
  foreach corner $::env(CORNERS) {
    set total 0.0
    foreach carrier $carriers {
      set found [::clock_arrival::at_vertex [lindex [[get_pins $carrier/clk] vertices] 0] rise 1]
      if {![dict exists $found core_clk $corner]} {
        utl::error FLW 763 "Clock ECO: no core_clk arrival at $carrier/clk at $corner."
      }
      set total [expr {$total + [sta::time_sta_ui [dict get $found core_clk $corner]]}]
    }
    set pins [expr {$total / [llength $carriers]}]
    set spine [sta::time_sta_ui [dict get $means $corner]]
    dict set skew $corner [expr {$pins + [dict get $insertion $corner] - $spine}]
    utl::info FLW 764 [format "Clock ECO at %s: partition pins %.1f ps, insertion %.1f ps, spine register mean %.1f ps, skew %+.1f ps." \
      $corner $pins [dict get $insertion $corner] $spine [dict get $skew $corner]]
  }
  return $skew
}

# The largest skew over the corners, after an optional shift at each
# corner
proc worst_skew {skew {shift {}}} {
  set worst 0.0
  dict for {corner value} $skew {
    if {$shift ne {}} {
      set value [expr {$value + [dict get $shift $corner]}]
    }
    set worst [expr {max($worst, abs($value))}]
  }
  return $worst
}

# {carrier {corner ps}}: each partition clock pin's arrival
proc pin_arrivals {carriers} {
  # The arrivals are read from the timing graph, which an edit leaves stale
  # until timing is updated: the first trial read 0.0 ps for one step.
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach carrier $carriers {
    set found [::clock_arrival::at_vertex [lindex [[get_pins $carrier/clk] vertices] 0] rise 1]
    foreach corner $::env(CORNERS) {
      if {![dict exists $found core_clk $corner]} {
        utl::error FLW 763 "Clock ECO: no core_clk arrival at $carrier/clk at $corner."
      }
      dict set arrivals $carrier $corner [sta::time_sta_ui [dict get $found core_clk $corner]]
    }
  }
  return $arrivals
}

# The largest spread of the partition pins over the corners, in ps
proc pin_spread {arrivals} {
  set worst 0.0
  foreach corner $::env(CORNERS) {
    set values {}
    dict for {carrier times} $arrivals {
      lappend values [dict get $times $corner]
    }
    set values [lsort -real $values]
    set worst [expr {max($worst, [lindex $values end] - [lindex $values 0])}]
  }
  return $worst
}

proc report_pins {label arrivals} {
  dict for {carrier times} $arrivals {
    set text {}
    dict for {corner value} $times {
      lappend text [format "%s %.1f ps" $corner $value]
    }
    utl::info FLW 770 "Clock ECO, $label: $carrier/clk at [join $text {, }]."
  }
  utl::info FLW 771 [format "Clock ECO, %s: partition pins %.1f ps apart at worst." $label [pin_spread $arrivals]]
}

# Removes the delay buffer that drives the pin: the pin goes back to the
# buffer's input net, and the buffer and its output net are removed.
proc remove_delay {iterm} {
  set buffer_net [$iterm getNet]
  set buffer {}
  foreach other [$buffer_net getITerms] {
    if {[$other isOutputSignal]} {
      set buffer [$other getInst]
    }
  }
  set source_net [[$buffer findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
  $iterm connect $source_net
}

# Early partition pins are delayed towards the latest one. One step goes in
# ahead of the earliest pin's buffer and is measured; every pin then takes
# the count of such steps nearest its lag, averaged over the corners.
proc balance_pins {carriers} {
  set block [ord::get_db_block]
  set before [pin_arrivals $carriers]
  report_pins "before balancing" $before
  set lag [dict create]
  foreach corner $::env(CORNERS) {
    set latest -1e9
    foreach carrier $carriers {
      set latest [expr {max($latest, [dict get $before $carrier $corner])}]
    }
    foreach carrier $carriers {
      dict set lag $carrier $corner [expr {$latest - [dict get $before $carrier $corner]}]
    }
  }
  set earliest {}
  set most -1.0
  foreach carrier $carriers {
    set total 0.0
    foreach corner $::env(CORNERS) {
      set total [expr {$total + [dict get $lag $carrier $corner]}]
    }
    if {$total > $most} {
      set most $total
      set earliest $carrier
    }
  }
  set inputs [dict create]
  foreach carrier $carriers {
    set buffer [$block findInst ${carrier}_clock_buffer]
    if {$buffer eq "NULL"} {
      utl::error FLW 772 "Clock ECO: no pin buffer ${carrier}_clock_buffer."
    }
    dict set inputs $carrier [$buffer findITerm A]
  }

  add_delay [dict get $inputs $earliest] 1 ${earliest}_clock_eco
  set trial [pin_arrivals $carriers]
  set step [dict create]
  foreach corner $::env(CORNERS) {
    set value [expr {[dict get $trial $earliest $corner] - [dict get $before $earliest $corner]}]
    if {$value <= 0.0} {
      utl::error FLW 773 [format "Clock ECO: one pin delay step moved %s/clk by %.1f ps at %s." $earliest $value $corner]
    }
    dict set step $corner $value
  }
  utl::info FLW 774 "Clock ECO: one pin delay step adds [join [dict values [dict map {corner value} $step {format {%s %.1f ps} $corner $value}]] {, }]."

  set added 0
  foreach carrier $carriers {
    set total 0.0
    foreach corner $::env(CORNERS) {
      set total [expr {$total + [dict get $lag $carrier $corner] / [dict get $step $corner]}]
    }
    set count [expr {int(floor($total / [llength $::env(CORNERS)] + 0.5))}]
    if {$carrier eq $earliest} {
      if {$count == 0} {
        remove_delay [dict get $inputs $carrier]
      } elseif {$count > 1} {
        add_delay [dict get $inputs $carrier] [expr {$count - 1}] ${carrier}_clock_eco
      }
    } elseif {$count > 0} {
      add_delay [dict get $inputs $carrier] $count ${carrier}_clock_eco
    }
    utl::info FLW 775 "Clock ECO: $carrier/clk takes $count pin delay steps."
    incr added $count
  }
  set after [pin_arrivals $carriers]
  report_pins "after balancing" $after
  utl::info FLW 776 [format "Clock ECO: %d pin delay steps in all; partition pins %.1f ps apart at worst (%.1f ps before)." \
    $added [pin_spread $after] [pin_spread $before]]
}

# The partitions' functional pins: every input and output but the clock,
# the reset and the test ports
proc partition_pins {carriers} {
  set pins {}
  foreach carrier $carriers {
    foreach pin [get_pins $carrier/*] {
      set name [get_property $pin lib_pin_name]
      if {[regexp {^(clk|rst_n|test_mode|scan_en|scan_in.*|scan_out.*)$} $name]} {
        continue
      }
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    utl::error FLW 779 "Clock ECO: the partitions have no functional pins."
  }
  return $pins
}

# {margin setup hold hold_sum} in ps over the pins: the least setup that a
# pin keeps once its hold miss is bought with delay that costs ratio times
# as much at the slow corner, the worst setup and hold slacks, and the sum
# of the hold misses
proc pin_margin {pins ratio} {
  sta::worst_slack_cmd max
  set margin 1e9
  set worst_setup 1e9
  set worst_hold 1e9
  set hold_sum 0.0
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      utl::error FLW 780 "Clock ECO: no slack at [get_full_name $pin] ('$setup', '$hold')."
    }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    set margin [expr {min($margin, $setup + $ratio * min(0.0, $hold))}]
    set hold_sum [expr {$hold_sum - min(0.0, $hold)}]
  }
  return [list $margin $worst_setup $worst_hold $hold_sum]
}

# Sets the steps at every register tree input from one count to another;
# the steps come out last in, first out
proc set_steps {iterms from to} {
  for {} {$from < $to} {incr from} {
    foreach iterm $iterms {
      add_delay $iterm 1 register_clock_eco
    }
  }
  for {} {$from > $to} {incr from -1} {
    foreach iterm $iterms {
      remove_delay $iterm
    }
  }
  return $to
}

# The steps themselves. The routed ECO sources this file at its own global
# level, so the work runs in a procedure and leaves the ECO's variables
# alone: as a plain script it replaced the ECO's record of the cell
# positions (its 'before'), and the ECO then unlocked and rerouted every
# net (66,246 in the second trial on run 121).
proc clock_eco {} {
  set block [ord::get_db_block]
  set carriers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "srt_carrier"} {
      lappend carriers [$inst getName]
    }
  }
  if {[llength $carriers] != 8} {
    utl::error FLW 760 "Clock ECO: found [llength $carriers] partitions, not 8."
  }

  set views [dict create slow $::env(CARRIER_SLOW_LIB) fast $::env(CARRIER_FAST_LIB)]
  set insertion [dict create]
  foreach corner $::env(CORNERS) {
    if {![dict exists $views $corner]} {
      utl::error FLW 761 "Clock ECO: no partition view for the corner '$corner'."
    }
    dict set insertion $corner [view_insertion [dict get $views $corner]]
  }

  # The register tree's inputs on the clock port's net: every load but the
  # partition branch's root (named partition_clock_root by clock.tcl). The
  # steps go in below the first cell there when that cell drives one pin
  # only, as the tree stage's delay buffers do, all placed at one spot: an
  # edited net loses its SPEF parasitics, and the port's own net is long
  # enough that one step put in on it moved the spine's mean by +3.8 ps at SS
  # and -5.2 ps at FF (first trial on run 121, FLW-0766).
  set port_net [[$block findBTerm clk] getNet]
  set roots {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal] || [string match partition_clock_root* [[$iterm getInst] getName]]} {
      continue
    }
    set target $iterm
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set loads {}
      foreach other [[$output getNet] getITerms] {
        if {[$other isInputSignal]} {
          lappend loads $other
        }
      }
      if {[llength $loads] == 1} {
        set target [lindex $loads 0]
      }
    }
    utl::info FLW 768 "Clock ECO: register tree steps go in at [[$target getInst] getName]/[[$target getMTerm] getName]."
    lappend roots $target
  }
  if {![llength $roots]} {
    utl::error FLW 765 "Clock ECO: the clock port's net drives no register tree input."
  }

  # The names count on from an earlier pass's steps: a second pass on run
  # 123's result named its first step after one that existed, and stopped.
  set ::delay_count 0
  foreach inst [$block getInsts] {
    if {[regexp {_clock_eco_delay_(\d+)$} [$inst getName] -> index]} {
      set ::delay_count [expr {max($::delay_count, $index)}]
    }
  }

  if {![info exists ::env(ECO_CLOCK_BALANCE)] || $::env(ECO_CLOCK_BALANCE)} {
    balance_pins $carriers
  }

  # One step is added and measured, and the count chosen from that step.
  set before [partition_skew $carriers $insertion]
  set added {}
  foreach iterm $roots {
    add_delay $iterm 1 register_clock_eco
    lappend added $iterm
  }
  set after [partition_skew $carriers $insertion]
  set step [dict create]
  dict for {corner value} $before {
    dict set step $corner [expr {$value - [dict get $after $corner]}]
    if {[dict get $step $corner] <= 0.0} {
      utl::error FLW 766 "Clock ECO: one delay step moved the skew at $corner by [format %.1f [dict get $step $corner]] ps."
    }
  }

  set best 0
  set best_worst [worst_skew $before]
  for {set count 1} {$count <= 16} {incr count} {
    set shift [dict map {corner value} $step {expr {-$count * $value}}]
    set worst [worst_skew $before $shift]
    if {$worst < $best_worst} {
      set best $count
      set best_worst $worst
    }
  }
  utl::info FLW 767 [format "Clock ECO: %d register tree delay steps leave %.1f ps of skew at worst (%.1f ps before)." \
    $best $best_worst [worst_skew $before]]

  # The skew alone does not choose the count. The partitions' pins have
  # little setup to spare at SS on some ports and need hold delay at FF on
  # others, and a step moves both: in run 127's trials on run 121's
  # database, 4, 5 and 6 steps left setup at +0.7, -19.6 and -44.1 ps after
  # repair, with 1,405, 2,089 and 2,241 hold buffers, where 5 had the
  # smallest skew, and run 127's 5 steps did not route (1,182 markers after
  # 13 passes). Each count from none to two past the skew's best is judged
  # on the partitions' functional pins, inputs and outputs, by the sum of
  # their hold misses, which the repair pays in buffers or cannot repair
  # where setup is short. The count with the smallest sum is taken. On run
  # 121's database that is 4 (3,123 ps; 3 steps: 14,915 ps, and after
  # repair 1,070 hold buffers with hold at -17.2 ps on the inputs of
  # u_carrier1 and u_carrier5, where setup was short). The least setup that
  # a pin keeps at SS once its hold miss at FF is bought with delay that
  # costs the step's SS-to-FF ratio at SS is logged beside it.
  set ratio [expr {[tcl::mathfunc::max {*}[dict values $step]] / [tcl::mathfunc::min {*}[dict values $step]]}]
  set pins [partition_pins $carriers]
  set current 1
  set chosen {}
  for {set count 0} {$count <= min(16, $best + 2)} {incr count} {
    set current [set_steps $added $current $count]
    lassign [pin_margin $pins $ratio] margin setup hold hold_sum
    utl::info FLW 777 [format "Clock ECO: %d register tree steps: hold misses %.1f ps in all on the partition pins (worst setup %.1f ps, worst hold %.1f ps, setup kept %.1f ps)." \
      $count $hold_sum $setup $hold $margin]
    if {$chosen eq {} || $hold_sum < $chosen_sum} {
      set chosen $count
      set chosen_sum $hold_sum
    }
  }
  # A trial can set the count itself, to judge the repair that another
  # count calls for
  if {[info exists ::env(ECO_REGISTER_STEPS)] && $::env(ECO_REGISTER_STEPS) ne ""} {
    set chosen $::env(ECO_REGISTER_STEPS)
    utl::info FLW 769 "Clock ECO: $chosen register tree delay steps, as ECO_REGISTER_STEPS sets."
  }
  set current [set_steps $added $current $chosen]
  utl::info FLW 778 "Clock ECO: $chosen register tree delay steps taken."
  partition_skew $carriers $insertion
}

clock_eco
