# Layout picture

# Read the placed design as DEF
source $::env(SETTINGS_FILE)
foreach file [glob $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $file
}
read_def $::env(DEF_FILE)

# Draw cells and pins with one colour for each instance group
proc draw_layout {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set index 0
  foreach pattern $::image_groups {
    select -type Inst -name $pattern -highlight $index
    incr index
  }
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 800.0}] $::env(IMAGE_FILE)
}
gui::show draw_layout false
