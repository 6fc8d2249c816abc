# layout picture of a placed level
# The GUI stays open after an error, so every error ends the session here.
if {[catch {
  read_db $::env(PICTURE_ODB)
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.15 $::env(PICTURE_PNG)
} message]} {
  puts "Error: picture: $message"
  exit 1
}
exit
