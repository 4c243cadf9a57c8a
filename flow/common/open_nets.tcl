# ============================================================================
# open_nets.tcl : route the nets that a routed ECO left without wires
# ============================================================================
# The detailed router connects only nets that have global routes. The routed
# ECO routes globally once before its repair, and again, incrementally, only
# the nets of the cells that legalization moved, so a net that the repair
# created between cells that then stayed in place had no global route and
# was left without wires: 196 nets in run 123, which sign-off's parasitics
# check found with no parasitics. Here every such net is found, the design
# is routed globally again, which gives every net a route, and the detailed
# router connects the open nets; nets that already have wires keep them.

# The signal nets with two or more pins and no wires
proc open_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    lappend found [$net getName]
  }
  return $found
}

# Routes the open nets; a net still open after that stops the flow.
proc route_open_nets {drc_report} {
  set open [open_nets]
  utl::info FLW 820 "[llength $open] nets without wires: [lrange $open 0 9]"
  if {![llength $open]} {
    return
  }
  global_route -congestion_iterations 30
  detailed_route -output_drc $drc_report -verbose 1
  set left [open_nets]
  if {[llength $left]} {
    utl::error FLW 821 "[llength $left] nets still without wires: [lrange $left 0 9]"
  }
  utl::info FLW 822 "All [llength $open] open nets routed."
}
