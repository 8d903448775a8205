source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PICTURE_STAGE).odb $::env(PICTURE_STAGE).sdc

# drawn by the offscreen GUI
proc picture_draw {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # port register groups in colour
  foreach {group pattern} $::env(PICTURE_GROUPS) {
    select -type Inst -name $pattern -highlight $group
  }
  gui::clear_selections
  gui::fit
  save_image -width 600 $::env(PICTURE_OUT)
}
gui::show picture_draw false
