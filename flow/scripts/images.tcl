# Layout pictures of one stage: FIB_IMAGE_ODB in, FIB_IMAGE_DIR/FIB_IMAGE_STEM_*.png out
read_db $::env(FIB_IMAGE_ODB)
file mkdir $::env(FIB_IMAGE_DIR)
set stem $::env(FIB_IMAGE_DIR)/$::env(FIB_IMAGE_STEM)

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set resolution [expr {max($width, $height) / 1600.0}]

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# everything
save_image -resolution $resolution ${stem}_all.png

# cells and pins without signal wiring
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
save_image -resolution $resolution ${stem}_placement.png

# clock tree
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
gui::set_display_controls "Instances/StdCells/Sequential" visible true
gui::set_display_controls "Instances/Macro" visible true
save_image -resolution $resolution ${stem}_clock.png
