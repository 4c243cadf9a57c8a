# ============================================================================
# place.tcl : scan chains and carrier port flops after global placement
# ============================================================================

source $::env(COMMON_FLOW)/scan_stitch.tcl

# ---------------------------------------------------------------- carrier port flops
# Each carrier port register is moved beside its port buffer, so that the
# port timing is the same in every placed copy. Legalization follows.
# Synthesis puts an inverter between a port and its DFFHQN on some bits,
# which then moves along. Scan inputs on the same nets are not followed.
proc port_registers {net buffer} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$inst eq $buffer} {
      continue
    }
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] in {D QN}} {
      lappend found $inst
    } elseif {[string match INV* $master]} {
      set far [$inst findITerm [expr {[$iterm isInputSignal] ? "Y" : "A"}]]
      foreach flop [port_registers [$far getNet] $inst] {
        lappend found $inst $flop
      }
    }
  }
  return $found
}

set block  [ord::get_db_block]
set inward [ord::microns_to_dbu 1.5]
set moved  0
set unregistered {}

foreach bterm [$block getBTerms] {
  if {![regexp {^(meas|tap)_} [$bterm getName]]} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend unregistered [$bterm getName]
    continue
  }
  set buffer [[lindex $iterms 0] getInst]

  set pin [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
  set registers [port_registers [[$buffer findITerm $pin] getNet] $buffer]
  if {![llength $registers]} {
    lappend unregistered [$bterm getName]
    continue
  }

  lassign [$buffer getLocation] x y
  set x [expr {$x < [[$block getCoreArea] xCenter] ? $x + $inward : $x - $inward}]
  foreach inst [lsort -unique $registers] {
    $inst setLocation $x $y
    incr moved
  }
}

utl::info FLW 903 "Carrier port cells moved beside their buffers: $moved."
if {[llength $unregistered]} {
  utl::warn FLW 904 "Carrier ports without a buffer and flop pair: $unregistered"
}

# ---------------------------------------------------------------- SRAM clock gates
# Each SRAM clock gate is moved to the mouth of its macro's channel, on the
# first row below the macro row, and takes the x4 size, because an ICGx1
# drives the SRAM clock pin at 230 to 410 ps of slew at SS (run 013 after
# the tree). Left to the placer, some stood 39 um away, and the ICGx1
# driving that wire alone made the SRAM clock 300 ps late. Beside the
# clock pins at the top of the channels (runs 013 to 021), the gates were
# fed by clock nets that ran from channel to channel along the macro row:
# no horizontal layer crosses a macro, so the global route took those nets
# round the macros, and the SRAM clocks came 40 to 75 ps later on the
# routes than in the placement estimate at FF (run 020), which broke hold
# on the SRAM inputs. At the mouth, the gate's clock net runs under the
# macro row and the gated clock climbs the channel on M5.
set stronger [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set macro_bottom [[$inst getBBox] yMin]
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set mouth 0
        foreach row [$block getRows] {
          set box [$row getBBox]
          if {[$box yMax] <= $macro_bottom && [$box yMin] > $mouth && [$box xMin] < $x && [$box xMax] > $x} {
            set mouth [$box yMin]
          }
        }
        set gate [$driver getInst]
        $gate setLocation [expr {$x - $inward}] $mouth
        $gate swapMaster $stronger
        incr gates
      }
    }
  }
}
utl::info FLW 905 "SRAM clock gates moved to their channel mouths and sized to x4: $gates."

# ---------------------------------------------------------------- SRAM tie cells
# A tie cell on a macro pin is moved beside that pin, in the macro's
# channel. Left to the placer, which keeps logic out of the channels, the
# 64 write-mask ties of the east macro stood east of it, and their nets
# crossed the macro in the global route's overflow (run 021).
set ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      set master [[$driver getInst] getMaster]
      if {[$driver isOutputSignal] && [string match TIE* [$master getName]]} {
        lassign [$iterm getAvgXY] found x y
        [$driver getInst] setLocation [expr {$x - $inward - [$master getWidth]}] $y
        incr ties
      }
    }
  }
}
utl::info FLW 907 "SRAM tie cells moved beside their macro pins: $ties."
