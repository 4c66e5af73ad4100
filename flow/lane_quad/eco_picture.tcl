# Partition picture with the ECO cells marked

source $::env(SETTINGS_FILE)
foreach file [glob $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $file
}
read_def $::env(DEF_FILE)

# Draw the cells without wires, the added ones highlighted
proc draw_eco {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name eco_* -highlight 0
  select -type Inst -name *.restart_down_reg* -highlight 1
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 800.0}] $::env(IMAGE_FILE)
}
gui::show draw_eco false
