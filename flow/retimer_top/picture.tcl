# Top layout picture

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir top_procs.tcl]

set def_file [setting DEF_FILE [file join $results 3_place.def]]
set image_file [setting IMAGE_FILE [file join $reports 3_place.png]]

# Read the layout with the blocks' abstracts
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef $macro_lef
read_lef $quad_lef
read_def $def_file

# Draw cells, blocks, regions and the power mesh, with one colour a strip
proc draw_layout {image_file strips} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M9" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set index 0
  foreach column [strip_columns $strips strip] {
    foreach pattern [dict get $column units] {
      select -type Inst -name $pattern -highlight $index
    }
    incr index
  }
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1000.0}] $image_file
}
gui::show [list draw_layout $image_file [read_strip_file $strips_file]] false
puts "picture: wrote $image_file"
