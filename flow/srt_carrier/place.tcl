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
# Each SRAM clock gate is moved beside the clock pin it drives. Left to the
# placer, some stood 39 um away, and the ICGx1 driving that wire alone made
# the SRAM clock 300 ps late, which broke hold on the SRAM inputs. The
# gates also take the x4 size, because an ICGx1 drives the SRAM clock pin
# at 230 to 410 ps of slew at SS (run 013 after the tree).
set stronger [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set gate [$driver getInst]
        $gate setLocation [expr {$x - $inward}] $y
        $gate swapMaster $stronger
        incr gates
      }
    }
  }
}
utl::info FLW 905 "SRAM clock gates moved beside their macros and sized to x4: $gates."
