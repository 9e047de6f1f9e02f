# Detailed-route markers at high zoom
#
#   QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui scripts/marker_zoom.tcl
#
# Reads MARKER_DATABASE, shows M2 to M5 with their vias and the router's DRC
# markers, and saves the area MARKER_AREA (x1 y1 x2 y2 in um) to MARKER_IMAGE.

foreach name {MARKER_DATABASE MARKER_AREA MARKER_IMAGE} {
  if {![info exists ::env($name)]} {
    puts "ERROR $name is not set"
    exit 1
  }
}

# Load the routed database
read_db $::env(MARKER_DATABASE)
set categories {}
foreach category [[ord::get_db_block] getMarkerCategories] {
  lappend categories [$category getName]
}
if {"DRC" ni $categories} {
  puts "ERROR $::env(MARKER_DATABASE) holds no DRC markers"
  exit 1
}

# Show the lower routing layers and the markers
gui::set_display_controls "*" visible false
foreach layer {M2 M3 M4 M5 V2 V3 V4} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::select_marker_category DRC

# Save the picture
save_image -area $::env(MARKER_AREA) -width 1000 $::env(MARKER_IMAGE)
puts "Wrote $::env(MARKER_IMAGE)"
exit
