# Layout picture

read_db $::env(PICTURE_DB)
set die [[ord::get_db_block] getDieArea]

# Show cells and pins over the whole die, without the supply mesh
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 2000 \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  $::env(PICTURE_FILE)
