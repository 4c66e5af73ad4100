# Top placement

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir .. common libraries.tcl]
source [file join $flow_dir .. common checks.tcl]
source [file join $flow_dir .. common scan.tcl]
source [file join $flow_dir .. common reports.tcl]
source [file join $flow_dir top_procs.tcl]

# Read the grid database with the blocks' timing views
read_liberty $macro_lib
read_liberty $quad_lib
read_db [file join $results 2_pdn.odb]
read_checked_sdc $sdc_file
set_dont_use $dont_use
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Place globally to find where the flops sit. Placement leaves the netlist
# alone, because every row lies in a strip and its buffers would have none.
# Repair comes after, and its cells join the strip of their neighbours. The scan enable behind its
# port buffer is held untouched so that its own tree covers every sink.
set enable_net [net_behind_port $scan_enable]
set_dont_touch [get_nets $enable_net]
adopt_new_cells
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -pad_left 1 -pad_right 1
adopt_new_cells
set pass_flops [place_pass_stage west]
report_strip_utilization [file join $reports 3_strips_global.rpt]

# Stitch the top's own chains by location and buffer the scan enable
stitch_strip_chains [read_strip_file $strips_file] [own_chain_ports scan_in $top_scan_chains] scan_out SCANCLK $scan_chain_limit \
  [file join $reports 3_scan_chains.txt]
unset_dont_touch [get_nets $enable_net]
buffer_tree $enable_net $scan_enable_fanout BUFx4f_ASAP7_75t_L
adopt_new_cells

# Place again around the chain and tree changes
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density -pad_left 1 -pad_right 1
adopt_new_cells
foreach inst $pass_flops {
  $inst setPlacementStatus PLACED
}

# Repair slew, capacitance and fanout, then setup, at the slow corner
estimate_parasitics -placement
set long_nets [crossing_nets]
foreach net $long_nets {
  $net setDoNotTouch 1
}
repair_design -max_wire_length $max_wire_length

# Repeat the chain and pass-through wires at a longer reach. No cell can
# stand in a channel, so repeaters at the short reach all landed at the
# channel mouths, which then could not be routed.
foreach net $long_nets {
  $net setDoNotTouch 0
}
puts "place: [llength $long_nets] chain and pass-through nets repeated every $crossing_wire_length um"
repair_design -max_wire_length $crossing_wire_length
repair_timing -setup -setup_margin 0
adopt_new_cells

# Legalize, then repair again what legalization moved
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
adopt_new_cells
detailed_placement
optimize_mirroring
check_legal
check_blocks

# Connect the new cells to the supplies
global_connect
check_supplies

# Report timing, area and utilization per strip
estimate_parasitics -placement
check_constraints [file join $reports 3_constraints.rpt]
report_stage place [file join $reports 3_place.rpt]
report_strip_utilization [file join $reports 3_strips.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > [file join $reports 3_setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 > [file join $reports 3_hold_paths.rpt]

# Save the placement
write_db [file join $results 3_place.odb]
write_def [file join $results 3_place.def]
write_verilog [file join $results 3_place.v]
puts "place: done"
