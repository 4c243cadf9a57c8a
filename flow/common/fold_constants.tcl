# ============================================================================
# fold_constants.tcl : tie cells in place of constant inverters
# ============================================================================

# Synthesis keeps each unit as a module, so a unit cannot see that its
# parent ties an input off, and an inverter or buffer on a tie cell then
# drives the constant to every use: 115 pins at 1.7 ns of slew in run 018.
# Each such cell gives way to a tie cell of the value it drives, and the
# flow's tie fanout repair that follows gives every load its own tie.
set block [ord::get_db_block]
lassign $::env(TIEHI_CELL_AND_PORT) tie_hi_name tie_hi_pin
lassign $::env(TIELO_CELL_AND_PORT) tie_lo_name tie_lo_pin

proc tie_value {net hi lo} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {$master eq $hi} {
        return 1
      }
      if {$master eq $lo} {
        return 0
      }
    }
  }
  return {}
}

# Only inverters and buffers are visited, so a tie destroyed on the way is
# never read again. Chains of them fold over several passes.
set folded 0
set changed 1
while {$changed} {
  set changed 0
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  foreach inst $cells {
    regexp {^(INV|BUF)} [[$inst getMaster] getName] kind
    set input  [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set value [tie_value [$input getNet] $tie_hi_name $tie_lo_name]
    if {$value eq ""} {
      continue
    }
    if {$kind eq "INV"} {
      set value [expr {1 - $value}]
    }

    set source [$input getNet]
    set target [$output getNet]
    set name   [$inst getName]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    if {$value} {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_hi_name] ${name}_tie]
      [$tie findITerm $tie_hi_pin] connect $target
    } else {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_lo_name] ${name}_tie]
      [$tie findITerm $tie_lo_pin] connect $target
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED

    # The tie that fed the folded cell goes too once nothing else uses it
    if {[llength [$source getITerms]] == 1} {
      set feeder [[lindex [$source getITerms] 0] getInst]
      odb::dbInst_destroy $feeder
      odb::dbNet_destroy $source
    }
    incr folded
    set changed 1
  }
}
utl::info FLW 906 "Constant inverters and buffers replaced by tie cells: $folded."
