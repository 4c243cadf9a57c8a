# ============================================================================
# placement_image.tcl : PNG picture of a placed database
# ============================================================================

# Run as: QT_QPA_PLATFORM=offscreen openroad -exit scripts/placement_image.tcl
# with IMAGE_ODB and IMAGE_PNG set. The GUI needs no display offscreen.

read_db $::env(IMAGE_ODB)

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 500.0}]

gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Misc/Instances/*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Shape Types/*} visible false
  gui::set_display_controls {Shape Types/Pins} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::set_display_controls {Misc/Detailed view} visible true
  save_image -resolution $resolution $::env(IMAGE_PNG)
" false
