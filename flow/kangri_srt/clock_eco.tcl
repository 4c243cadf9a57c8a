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
# the register tree is delayed at its root by the count of BUFx4 steps that
# leaves the smallest skew over the corners.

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

  # One step is added and measured, and the count chosen from that step.
  set before [partition_skew $carriers $insertion]
  # The names count on from an earlier pass's steps: a second pass on run
  # 123's result named its first step after one that existed, and stopped.
  set ::delay_count 0
  foreach inst [$block getInsts] {
    if {[regexp {^register_clock_eco_delay_(\d+)$} [$inst getName] -> index]} {
      set ::delay_count [expr {max($::delay_count, $index)}]
    }
  }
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

  if {$best == 0} {
    # The measuring step comes out again: each input goes back to the net
    # that drove it, and the buffer and its net are removed.
    foreach iterm $added {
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
  } elseif {$best > 1} {
    foreach iterm $added {
      add_delay $iterm [expr {$best - 1}] register_clock_eco
    }
  }
  partition_skew $carriers $insertion
}

clock_eco
