# ============================================================================
# floorplan_size.tcl : die and partition sites from the abstract
# ============================================================================

# Placement grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Partition outline
set carrier_master [[ord::get_db] findMaster srt_carrier]
if {$carrier_master eq "NULL"} {
  utl::error FLW 701 "srt_carrier abstract not loaded, check CARRIER_LEF"
}
set ::carrier_width  [ord::dbu_to_microns [$carrier_master getWidth]]
set ::carrier_height [ord::dbu_to_microns [$carrier_master getHeight]]

# Partitions sit on a 0.432 x 2.16 um grid, a common multiple of the site
# and of the M4 and M5 tracks, so that every copy keeps its pins on track.
set grid_x 0.432
set grid_y 2.16

# Columns
set ::west_x  [snap_up $::env(EDGE_CHANNEL_X) $grid_x]
set ::spine_x [snap_up [expr {$::west_x + $::carrier_width}] $grid_x]
set ::east_x  [snap_up [expr {$::spine_x + $::env(SPINE_WIDTH)}] $grid_x]
set die_width [snap_up [expr {$::east_x + $::carrier_width + $::env(EDGE_CHANNEL_X)}] $site_width]

# Rows, 0 at the south
set ::row_y {}
set y [snap_up $::env(SOUTH_CHANNEL) $grid_y]
for {set row 0} {$row < 4} {incr row} {
  lappend ::row_y $y
  set y [snap_up [expr {$y + $::carrier_height + $::env(ROW_CHANNEL)}] $grid_y]
}
set die_height [snap_up [expr {[lindex $::row_y 3] + $::carrier_height + $::env(NORTH_CHANNEL)}] $row_height]

set margin $::env(CORE_MARGIN_TOP)
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

utl::info FLW 702 [format "partition %.3f x %.3f, die %.3f x %.3f, spine %.3f to %.3f" \
  $::carrier_width $::carrier_height $die_width $die_height $::spine_x $::east_x]
