# ============================================================================
# floorplan.tcl : carrier macro row, channels and pin edges
# ============================================================================

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_west  [ord::dbu_to_microns [$core xMin]]
set core_east  [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]
set height     [ord::dbu_to_microns [[$block getDieArea] yMax]]

# ---------------------------------------------------------------- macro row
# Macros sit on a 0.144 um grid so that every copy meets the M3 and M5
# tracks alike.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]

set master       [[$block findInst [lindex $macros 0]] getMaster]
set macro_width  [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set channel      $::env(MACRO_CHANNEL)
set macro_y      [expr {$core_north - $macro_height}]

# ---------------------------------------------------------------- channels
# A channel keeps its rows, whose end caps are its taps, under a soft
# blockage. Global placement keeps logic out of it, so the macro pins route
# freely to the rows below, while legalization can still put the tie cells
# and hold buffers of the macro pins there.
set index 0
foreach name $macros {
  set x [expr {floor(($core_west + $channel + $index * ($channel + $macro_width)) / 0.144) * 0.144}]
  place_macro -macro_name $name -location [list $x $macro_y] -orientation R0 -exact
  create_blockage -region [list [expr {$x - $channel}] $macro_y $x $core_north] -soft
  incr index
}

# ---------------------------------------------------------------- pins
proc bus_bits {block bus} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      return [list $name]
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit] && $base eq $bus} {
      lappend bits [list $bit $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# Spread the ports from the top of a span down to its bottom, one M4 track
# each, and log them in the pin order file.
proc place_edge {block edge buses top bottom order} {
  set ports {}
  foreach bus $buses {
    lappend ports {*}[bus_bits $block $bus]
  }
  if {![llength $ports]} {
    return
  }
  set x [expr {$edge eq "west" ? 0.0 : [ord::dbu_to_microns [[$block getDieArea] xMax]]}]
  set step [expr {($top - $bottom) / [llength $ports]}]
  set y [expr {$top - $step / 2}]
  foreach port $ports {
    set track [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $port -layer M4 -location [list $x $track] \
      -pin_size {0.240 0.024} -force_to_die_boundary
    puts $order [format "%-5s %-20s %9.3f %9.3f" $edge $port $x $track]
    set y [expr {$y - $step}]
  }
}

set order [open $::env(PIN_ORDER_FILE) w]
puts $order [format "%-5s %-20s %9s %9s" edge port x y]

set west_top [expr {$macro_y - $::env(MACRO_ROWS_HALO_Y) - 1.0}]
place_edge $block west {
  meas_valid meas_bin meas_data
  tap_valid tap_bin tap_data
} $west_top 1.0 $order

# The clock pin is at mid-height; reports and status above it, the model,
# settings and test ports below.
set middle [expr {round(($height / 2 - 0.012) / 0.048) * 0.048 + 0.012}]
place_edge $block east {
  mom_valid mom_complete mom_data sts_event sts_init_busy
} [expr {$height - 1.0}] [expr {$middle + 0.5}] $order

place_edge $block east {clk} [expr {$middle + 0.024}] [expr {$middle - 0.024}] $order

place_edge $block east {
  model_valid model_data cfg_q cfg_r cfg_rs cfg_p0 cfg_kf_ctrl carrier_id
  rst_n test_mode scan_en scan_in scan_out
} [expr {$middle - 0.5}] 1.0 $order

close $order

# Tie cells in place of constant inverters, ahead of the tie fanout repair
source $::env(COMMON_FLOW)/fold_constants.tcl
