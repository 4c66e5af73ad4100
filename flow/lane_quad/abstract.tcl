# Partition abstract

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(RESULTS_DIR)
file mkdir $results/views
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_db $results/3_place.odb

# Block every layer that the partition routes on, so that the parent
# keeps to the layers above it. Pin shapes stay open.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
for {set level 1} {$level <= [string range $max_routing_layer 1 end]} {incr level} {
  odb::dbObstruction_create $block [$tech findLayer M$level] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
puts "views: $design.lef written"
