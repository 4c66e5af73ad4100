# Top picture with the hold buffers and the scan clock's own buffers marked

source [file join [file dirname [info script]] settings.tcl]

set def_file [setting DEF_FILE [file join $results final retimer_top.def]]
set image_file [setting IMAGE_FILE [file join $reports hold_buffers.png]]

# Read the layout with the blocks' abstracts
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef $macro_lef
read_lef $quad_lef
read_def $def_file

# Draw the cells without wires: hold buffers in the first highlight colour,
# the scan clock's buffers (release 1.3) in the second
proc draw_hold {image_file} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name hold* -highlight 0
  select -type Inst -name scan_clock_* -highlight 1
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1000.0}] $image_file
}
gui::show [list draw_hold $image_file] false
puts "picture: wrote $image_file"
