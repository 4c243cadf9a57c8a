# ============================================================================
# outline.tcl : block outline from the synthesized area
# ============================================================================

read_db $::env(RESULTS_DIR)/1_synth.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------- areas
# Plain flops are counted as the scan flops that replace them.
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $name -> drive flavor]} {
    set master [$db findMaster SDFH${drive}_$flavor]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
    incr count
  }
}

# ---------------------------------------------------------------- outline
set utilization $::env(OUTLINE_UTILIZATION)
set aspect      $::env(OUTLINE_ASPECT)
set core   [expr {($cells + $macros) / $utilization}]
set height [expr {sqrt($core / $aspect)}]
set width  [expr {$aspect * $height}]

# The core is inset from the die by one row (0.27 um) and four sites
# (0.216 um) on every side. Its top edge lies on 2.16 um, where rows of
# 0.27 um and M4 tracks of 0.048 um meet the macro pins, and its width on
# 0.432 um (sites of 0.054 um, M3 and M5 tracks). The width is rounded up
# after the height, so that the area is kept.
set top         [expr {round(($height + 0.27) / 2.16) * 2.16}]
set core_height [expr {$top - 0.27}]
set core_width  [expr {ceil($core / $core_height / 0.432) * 0.432}]

puts [format "cells         %8d"             $count]
puts [format "cell area     %10.1f um2"      $cells]
puts [format "macro area    %10.1f um2"      $macros]
puts [format "core area     %10.1f um2"      $core]
puts [format "exact core    %8.3f x %8.3f um" $width $height]
puts [format "grid core     %8.3f x %8.3f um" $core_width $core_height]
puts [format "utilization   %8.4f"           [expr {($cells + $macros) / ($core_width * $core_height)}]]
puts [format "DIE_AREA  = 0 0 %.3f %.3f"     [expr {$core_width + 0.432}] [expr {$top + 0.27}]]
puts [format "CORE_AREA = 0.216 0.270 %.3f %.3f" [expr {$core_width + 0.216}] $top]
