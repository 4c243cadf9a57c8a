# ============================================================================
# floorplan.tcl : partition pairs, spine column and top pins
# ============================================================================

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# ============================================================================
# Partitions
# ============================================================================

# Row r holds u_carrier<r> in R0 on the west and u_carrier<r+4> mirrored on
# the east, so both present their spine pins to the column between them.
set carriers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "srt_carrier"} {
    continue
  }
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    utl::error FLW 711 "no carrier index in [$inst getName]"
  }
  set row [expr {$index % 4}]
  set y [lindex $::row_y $row]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $::west_x $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $::east_x $y] -orientation MY
  }
  $inst setPlacementStatus FIRM
  lappend carriers $index
}
if {[lsort -integer $carriers] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 712 "expected u_carrier0 to u_carrier7, found [lsort -integer $carriers]"
}

# ============================================================================
# Channel blockages
# ============================================================================

# Global placement used the north channel for moment sum and fill-in logic,
# which the column clamp in place.tcl then piled into the column's north end
# (81% of its area within 25 um of the die edge), and the global route
# overflowed there (run 118). Soft blockages keep the north, south and row
# channels beside the partitions free of placement, apart from buffers.
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set channel_edges [list 0 [lindex $::row_y 0]]
for {set row 0} {$row < 3} {incr row} {
  lappend channel_edges [expr {[lindex $::row_y $row] + $::carrier_height}] [lindex $::row_y [expr {$row + 1}]]
}
lappend channel_edges [expr {[lindex $::row_y 3] + $::carrier_height}] $die_height

set blockages 0
foreach {bottom top} $channel_edges {
  if {$top - $bottom < 0.5} {
    continue
  }
  foreach {left right} [list $::west_x $::spine_x $::east_x [expr {$::east_x + $::carrier_width}]] {
    set blockage [odb::dbBlockage_create $block \
      [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
    $blockage setSoft
    incr blockages
  }
}
utl::info FLW 715 "$blockages soft blockages over the channels beside the partitions."

# ============================================================================
# Carrier pins
# ============================================================================

# Each carrier port sits on the die edge at the height of the partition pin
# that it feeds, so the path to the first flop runs straight across the
# edge channel.
set placed {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match {meas_*} [$bterm getName]] && ![string match {tap_*} [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "srt_carrier"} {
      continue
    }
    set box [$iterm getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set center_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set x [expr {$center_x < $die_width / 2 ? 0.15 : $die_width - 0.15}]
    place_pin -pin_name [$bterm getName] -layer M4 -location [list $x $y] \
      -pin_size {0.3 0.024} -force_to_die_boundary
    lappend placed [$bterm getName]
    break
  }
}

# ============================================================================
# North and south pins
# ============================================================================

# Ports are spread at four M5 tracks from the spine's center line, the first
# of a list nearest the center. Locations are pin centers, 0.15 um inside
# the die edge.
proc place_edge_pins {names side direction} {
  set die [[ord::get_db_block] getDieArea]
  set center [expr {($::spine_x + $::east_x) / 2.0}]
  set y [expr {$side eq "north" ? [ord::dbu_to_microns [$die yMax]] - 0.15 : 0.15}]
  set step 0.192
  set offset [expr {$direction eq "west" ? -$step : $step}]
  set x [expr {$center + $offset / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.3} -force_to_die_boundary
    set x [expr {$x + $offset}]
  }
}

proc port_bits {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Clock and resets at the spine's center line, write channels to the west,
# read channels to the east.
set north_west [concat [port_bits {clk rst_n}] \
  [port_bits {s_axi_aw*}] [port_bits {s_axi_w*}] [port_bits {s_axi_b*}]]
set north_east [concat [port_bits {axi_rst_n axi_phase}] \
  [port_bits {s_axi_ar*}] [port_bits {s_axi_r*}]]
place_edge_pins $north_west north west
place_edge_pins $north_east north east

set south_west [concat [port_bits {test_mode}] [port_bits {scan_in*}]]
set south_east [concat [port_bits {scan_en}] [port_bits {scan_out*}]]
place_edge_pins $south_west south west
place_edge_pins $south_east south east

# ============================================================================
# Completeness
# ============================================================================

set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 713 "pins without a place: [lrange $unplaced 0 9]"
}
utl::info FLW 714 "[llength $placed] carrier pins placed against their partitions"
