# ============================================================================
# place.tcl : spine scan chains after global placement
# ============================================================================

# Chains 16 and 17 run through the spine's own flops. The partitions carry
# chains 0 to 15 from their ports, which stay as they are.
set ::env(SCAN_CHAINS) 2
set ::env(SCAN_FIRST_CHAIN) 16
source $::env(KANGRI_ROOT)/flow/common/scan_stitch.tcl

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
