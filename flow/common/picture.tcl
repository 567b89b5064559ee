# LAYOUT PICTURE
# OpenROAD cannot read the router's database, so the picture is drawn from
# the DEF that the layout export writes. A placement picture shows cells
# alone, a routed one the signal wires too; supply wires are left out.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

if { $::env(PICTURE_KIND) == "place" } {
  gui::set_display_controls "Layers/*" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true

# The window is not drawn offscreen, so the area is given.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set longer [expr { max([lindex $area 2], [lindex $area 3]) }]
set size [expr { [info exists ::env(PICTURE_SIZE)] ? $::env(PICTURE_SIZE) : 1600 }]
save_image -area $area -width [expr { int($size * [lindex $area 2] / $longer) }] $::env(PICTURE_PNG)
exit
