# ============================================================================
# place.tcl : spine column and scan chains after global placement
# ============================================================================

# ---------------------------------------------------------------- spine column
# Global placement spread 1,830 of the spine's 9,096 registers out of the
# column into the channels, 51 of them to the west edge, and the stock tree
# over that wide region reached the column's middle about 110 ps before
# its ends (run 113, 842 to 1,006 ps at SS). With the registers moved back
# into the column, the same tree spread 874 to 915 ps (trial on run 113's
# placement). Every spine cell outside the column therefore moves in at its
# own height before the chains are stitched; legalization follows. A region
# for the spine made global placement diverge (GPL-0307, run 117).
set block [ord::get_db_block]
set column_west {}
set column_east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "srt_carrier"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend column_west [$box xMax]
  } else {
    lappend column_east [$box xMin]
  }
}
set margin [ord::microns_to_dbu 0.54]
set column_west [expr {[tcl::mathfunc::max {*}$column_west] + $margin}]
set column_east [expr {[tcl::mathfunc::min {*}$column_east] - $margin}]

# Buffers that timing-driven placement added on spine nets carry top-level
# names. Left where they were, a chain of four of them at the west edge
# still cost a fill-in product register 250 ps (run 117), so every buffer
# or inverter driven from the spine, directly or through such buffers,
# moves with it.
set spine [dict create]
foreach inst [$block getInsts] {
  if {[string match u_spine/* [$inst getName]]} {
    dict set spine $inst 1
  }
}
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    if {[dict exists $spine $inst] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $spine [$iterm getInst]]} {
        dict set spine $inst 1
        set grown 1
        break
      }
    }
  }
}

set pulled 0
foreach inst [dict keys $spine] {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if {$x < $column_west} {
    $inst setLocation $column_west $y
    incr pulled
  } elseif {$x + $width > $column_east} {
    $inst setLocation [expr {$column_east - $width}] $y
    incr pulled
  }
}
utl::info FLW 725 [format "Spine cells moved into the column from %.2f to %.2f um: %d of %d." \
  [ord::dbu_to_microns $column_west] [ord::dbu_to_microns $column_east] $pulled [dict size $spine]]

# ---------------------------------------------------------------- column spread
# Set on the column's edges, the moved cells filled the two 4 um strips
# along them to 95-98% after legalization, while the column's middle held
# 40-50%; the detailed route of run 121 then spent its late passes on a
# 5 x 26 um patch of that west strip (100 to 165 markers, 10 min a pass).
# Each half of the column is therefore filled evenly again: within each
# 10 um band of height, the spine cells of a half keep their order in x
# and are spaced by their widths across the half. The legalizer follows.
set half [expr {($column_east - $column_west) / 2}]
set middle [expr {$column_west + $half}]
set band_height [ord::microns_to_dbu 10.0]
set bands [dict create]
foreach inst [dict keys $spine] {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set side [expr {$x + $width / 2 < $middle ? "west" : "east"}]
  dict lappend bands "$side [expr {$y / $band_height}]" [list $x $width $inst]
}
set spread 0
dict for {key cells} $bands {
  set start [expr {[lindex $key 0] eq "west" ? $column_west : $middle}]
  set cells [lsort -integer -index 0 $cells]
  set total 0
  foreach cell $cells {
    incr total [lindex $cell 1]
  }
  set sum 0
  foreach cell $cells {
    lassign $cell x width inst
    set centre [expr {$start + round(($sum + $width / 2.0) / $total * $half)}]
    incr sum $width
    set new_x [expr {max($start, min($centre - $width / 2, $start + $half - $width))}]
    lassign [$inst getLocation] old_x y
    $inst setLocation $new_x $y
    incr spread
  }
}
utl::info FLW 726 [format "Spine cells spread evenly over each half of the column in %d bands: %d." \
  [dict size $bands] $spread]

# ---------------------------------------------------------------- scan chains
# Chains 16 and 17 run through the spine's own flops. The partitions carry
# chains 0 to 15 from their ports, which stay as they are.
set ::env(SCAN_CHAINS) 2
set ::env(SCAN_FIRST_CHAIN) 16
source $::env(KANGRI_ROOT)/flow/common/scan_stitch.tcl

# ---------------------------------------------------------------- chains by clock
# Chain 16 takes the core-clock flops and chain 17 those behind the AXI
# divider, so no shift path crosses between the two trees. Mixed chains
# missed hold by 870 ps after the tree, where the divider's branch runs
# late (run 108).
set heads {}
set flops {}
set report [open $::env(RESULTS_DIR)/scan_chains.txt]
foreach line [split [read $report] "\n"] {
  if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
    continue
  }
  set inst [$block findInst $name]
  if {![dict exists $heads $chain]} {
    dict set heads $chain [[$inst findITerm SI] getNet]
  }
  lappend flops $inst
}
close $report

proc divided {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set groups [dict create 16 {} 17 {}]
foreach inst $flops {
  [$inst findITerm SI] disconnect
  lassign [$inst getLocation] x y
  dict lappend groups [expr {[divided $inst] ? 17 : 16}] [list $inst $x $y]
}

set band   [ord::microns_to_dbu 8.0]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain {16 17} {
  set keyed {}
  foreach flop [dict get $groups $chain] {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? $x : -$x}] $inst]
  }
  set previous [dict get $heads $chain]
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $report "$chain [$inst getName]"
  }

  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [[$iterm getInst] findITerm A]
      $output disconnect
      $output connect $previous
    }
  }
  utl::info FLW 724 "Scan chain $chain: [llength [dict get $groups $chain]] flops by clock."
}
close $report

# ---------------------------------------------------------------- spine chain outputs
# As the partitions' chain outputs in the RTL, the spine's pass through an
# AND with scan_en, so the scan pins are constant in functional mode.
set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set loads  [$enable getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set enable [[[lindex $loads 0] getInst] findITerm Y]
  set enable [$enable getNet]
}

set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
foreach index {16 17} {
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set buffer {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq {} || ![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 722 "scan_out\[$index\] has no output buffer to gate"
  }
  set input [$buffer findITerm A]
  set tail  [$input getNet]
  set gate  [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  lassign [$buffer getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $input disconnect
  [$gate findITerm A] connect $tail
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $gated
  $input connect $gated
}
utl::info FLW 723 "Spine chain outputs gated by scan_en."
