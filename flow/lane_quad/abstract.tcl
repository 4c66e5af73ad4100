# Partition abstract

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(RESULTS_DIR)
set views $results/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
file mkdir $views
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Take the stage from the caller, the placement by default
set stage 3_place
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
read_db $results/$stage.odb

# Block every layer that the partition routes on, so that the parent
# keeps to the layers above it. Pin shapes stay open.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
for {set level 1} {$level <= [string range $max_routing_layer 1 end]} {incr level} {
  odb::dbObstruction_create $block [$tech findLayer M$level] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "views: $design.lef written from $stage"
