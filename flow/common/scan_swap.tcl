# ============================================================================
# scan_swap.tcl : replace plain flops with scan flops
# ============================================================================

# DFFHQN and SDFH share CLK, D and QN, but odb refuses swapMaster between
# masters with different pin counts, so each flop is rebuilt under its own
# name.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $master -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_$flavor]

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 901 "Scan swap: $swapped flops replaced by SDFH."

# The swap destroys every flop that an exception names, and those exceptions
# go with them, so the block's SDC is read again onto the new flops.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
