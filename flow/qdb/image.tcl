# usage: xvfb-run openroad -gui -exit image.tcl with QDB_ODB, QDB_IMAGE and QDB_VIEW (place, grid, congestion)
read_db $::env(QDB_ODB)
set view [expr {[info exists ::env(QDB_VIEW)] ? $::env(QDB_VIEW) : "place"}]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Layers/*" visible true

if {$view eq "grid"} {
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
}
if {$view eq "congestion"} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 2400 $::env(QDB_IMAGE)
