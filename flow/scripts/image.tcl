# Layout picture of a database, drawn by the GUI without a display

read_db $::env(IMAGE_DATABASE)

# The supply mesh covers the whole block, so it is left out to show the cells and macros.
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.2 $::env(IMAGE_FILE)
} false
