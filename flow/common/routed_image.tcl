# routed picture: cells, macros and signal wires, without supply wires
gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
if { ![info exists ::image_height] } {
  set ::image_height 1200
}
save_image -resolution [expr { $height / double($::image_height) }] $::image_file
