# ============================================================================
# eco_wires.tcl : wires of the nets that a routed ECO touches
# ============================================================================
# Shared by the ECO's repair session (eco.tcl) and its routing session
# (eco_route.tcl).

proc reroute_cells {cells nets_name} {
  upvar $nets_name nets
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}

proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
