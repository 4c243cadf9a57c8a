# ============================================================================
# scan_stitch.tcl : stitch scan chains by placed location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set chains $::env(SCAN_CHAINS)
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set band   [ord::microns_to_dbu 8.0]

# ---------------------------------------------------------------- port buffers
# The port buffers were inserted before this step. A scan port that the RTL
# leaves unused or tied gets a buffer of its own here, placed on the pin.
proc scan_port_buffer {block bterm} {
  set name   "scan_port_[regsub -all {\W} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set box    [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc drop_if_tied {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
}

proc scan_input_net {block bterm} {
  set net   [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  if {[llength $loads] > 0} {
    return $net
  }
  set buffer [scan_port_buffer $block $bterm]
  set inner  [odb::dbNet_create $block "[$buffer getName]_y"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return $inner
}

proc scan_output_pin {block bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        return [$driver findITerm A]
      }
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [scan_port_buffer $block $bterm]
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

# ---------------------------------------------------------------- chain order
# Flops are split by height into one group per chain, then taken in 8 um
# bands, alternately east to west and west to east.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set length [expr {([llength $flops] + $chains - 1) / $chains}]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set group [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set base  [lindex $group 0 2]
  set keyed {}
  foreach flop $group {
    lassign $flop inst x y
    set row [expr {($y - $base) / $band}]
    set along [expr {$row % 2 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  # ---------------------------------------------------------------- stitching
  set port_index [expr {$first_chain + $chain}]
  set previous [scan_input_net $block [$block findBTerm "scan_in\[$port_index\]"]]
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_qn"]
      [$inst findITerm QN] connect $previous
    }
    puts $report "$port_index [$inst getName]"
  }

  set output [scan_output_pin $block [$block findBTerm "scan_out\[$port_index\]"]]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  drop_if_tied $tied

  utl::info FLW 902 "Scan chain $port_index: [llength $ordered] flops."
}
close $report
