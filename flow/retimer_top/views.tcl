# Top abstract and timing view

source [file join [file dirname [info script]] settings.tcl]
set design retimer_top
set views [setting VIEWS_DIR [file join $results views]]
file mkdir $views
set corner [setting CORNER SS]

# Read the kit, macro and partition views of this corner alone. A session
# with several corners loaded gives the fast view the slow delays.
set timing_corners [list $corner]
source [file join $flow_dir .. common corners.tcl]
read_liberty -corner $corner $macro_lib
read_liberty -corner $corner [file join [file dirname $quad_lib] lane_quad_$corner.lib]
read_db [file join $results 6_final.odb]

# Write the abstract once, from the slow session. Every layer that the top
# routes on is blocked, so that the chip keeps to M8 and above over it.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  for {set level 1} {$level <= [string range $max_routing_layer 1 end]} {incr level} {
    odb::dbObstruction_create $block [$tech findLayer M$level] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
  puts "views: $design.lef written"
}

# Read the constraints without port drivers, whose delay the model would
# otherwise add to every arc, then the extracted wires
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_file

# Free the scan controls and clock scan_clk, so that the model carries the
# shift arcs beside the functional ones. A chip times both modes on this one
# view.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
create_clock -name SCANCLK -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks SCANCLK]
unset_path_exceptions -from [get_ports scan_in]
unset_path_exceptions -hold -from [get_ports scan_in]
unset_path_exceptions -to [get_ports scan_out]
unset_path_exceptions -hold -to [get_ports scan_out]
read_spef [file join $results final $design.spef]

# Write the model of this corner
write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]
puts "views: ${design}_$corner.lib written"
