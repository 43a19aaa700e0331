# ============================================================================
# picture.tcl    Layout picture of the current stage
# ============================================================================

gui::clear_highlights -1
gui::clear_selections
gui::fit

gui::set_display_controls "*"                         visible false
gui::set_display_controls "Layers/*"                  visible true
gui::set_display_controls "Instances/*"               visible true
gui::set_display_controls "Shape Types/*"             visible true
gui::set_display_controls "Nets/*"                    visible true
gui::set_display_controls "Nets/Power"                visible false
gui::set_display_controls "Nets/Ground"               visible false
gui::set_display_controls "Instances/Physical/*"      visible false
gui::set_display_controls "Misc/Scale bar"            visible true

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 1000.0}] $::picture_path
