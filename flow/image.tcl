read_db $::env(FLOW_DIR)/$::env(ODB)

set die [[ord::get_db_block] getDieArea]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 1200 -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] $::env(IMAGE)
