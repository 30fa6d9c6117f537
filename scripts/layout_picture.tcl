# Writes a PNG of a placed or routed database. Run as openroad -exit with
# LAYOUT_ODB and LAYOUT_PNG set; the picture is drawn by the GUI offscreen.
if {[info commands gui::enabled] eq "" || ![gui::enabled]} {
  read_db $::env(LAYOUT_ODB)
  gui::show "source [info script]" false
} else {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true

  set die [[ord::get_db_block] getDieArea]
  set width_um [expr {[$die dx] / 1000.0}]
  set pixels [expr {[info exists ::env(LAYOUT_PIXELS)] ? $::env(LAYOUT_PIXELS) : 600}]
  save_image -resolution [expr {$width_um / double($pixels)}] $::env(LAYOUT_PNG)
}
