# ============================================================================
# input_hold_eco.tcl : carrier input hold buffers given back to the partition
# ============================================================================
# Sourced by the routed ECO (flow/common/eco.tcl) before the clock step
# and the repair. The partitions hold their meas_* inputs against data
# 40 ps before their register mean (run 130), so the hold buffers that the
# top's own flow put between the die pins and the partition pins, 1 to 4 on
# each of the 712 paths in run 121, now cost setup at SS only: on run 130's
# views the repair left u_carrier2/meas_bin[4] at -41.6 ps with them. Each
# such buffer is removed here, its loads moved to its input net, and the
# repair then adds back what the new views still ask for.

set block [ord::get_db_block]

# Removes a buffer, keeping its input net
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
}

# ---------------------------------------------------------------- hold buffers
set removed 0
set paths 0
foreach carrier [$block getInsts] {
  if {![[$carrier getMaster] isBlock]} {
    continue
  }
  foreach pin [$carrier getITerms] {
    if {![string match meas_* [[$pin getMTerm] getName]]} {
      continue
    }
    incr paths
    set net [$pin getNet]
    set found {}
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      if {[string match hold* [$driver getName]]} {
        lappend found $driver
      }
      set net [[$driver findITerm A] getNet]
    }
    foreach inst $found {
      remove_buffer $inst
      incr removed
    }
  }
}
if {!$paths} {
  utl::error FLW 795 "Input hold ECO: no meas_* pin on a partition."
}
utl::info FLW 796 "Input hold ECO: $removed hold buffers removed from $paths carrier input paths."
