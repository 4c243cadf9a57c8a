# ============================================================================
# bump_sites.tcl : supply bump sites on the M9 straps
# ============================================================================

# Bumps land on the M9 straps every 50 um, VDD and VSS staggered by 25 um.
# Three points across each 16 um pad go to sign-off as power sources.
set block [ord::get_db_block]
set sites [open $::env(RESULTS_DIR)/bump_sites.toml w]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set first [expr {$net_name eq "VDD" ? 25.0 : 50.0}]
      for {set y $first} {$y < $die_height - 8.0} {set y [expr {$y + 50.0}]} {
        foreach offset {-6.0 0.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
      }
    }
  }
  puts $sites "sources.$net_name = \[[join $points {, }]\]"
}
close $sites
