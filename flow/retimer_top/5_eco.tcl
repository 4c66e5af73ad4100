# Top timing ECO on the routed database

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir .. common corners.tcl]
source [file join $flow_dir .. common checks.tcl]
source [file join $flow_dir .. common reports.tcl]
source [file join $flow_dir .. common corner_reports.tcl]
source [file join $flow_dir .. common modes.tcl]
source [file join $flow_dir top_procs.tcl]
source [file join $flow_dir corner_views.tcl]
read_db [file join $results 5_route.odb]

# Read both modes once without the tree's arrivals, then on the built tree
set_mode func
read_checked_sdc $sdc_file
read_shift_mode $::env(SHIFT_SDC_FILE)
tee -variable link_messages -quiet {report_worst_slack -max}
set ::clock_tree_built 1
read_checked_sdc $sdc_file
read_shift_mode $::env(SHIFT_SDC_FILE)
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Time the routes on extracted wires before the repair
set rules [file join $platform_dir rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
report_corners eco_before [file join $reports 5_eco_before_corners.rpt]

# Release 1.3 sets the margin of each class of end from the difference
# between this session and sign-off: the deskew macros' write pins and the
# partitions' inputs keep more than the rest
source [file join $flow_dir hold_recovery.tcl]
set macro_pins {}
foreach inst [find_blocks fakeregfile_32x46] {
  foreach name $macro_clock_pins {
    lappend macro_pins "[$inst getName]/$name"
  }
}
set_class_hold_margin "macro inputs" $macro_pins $constraints_hold_uncertainty $macro_hold_extra
set partition_clock_pins {}
foreach inst [find_blocks lane_quad] {
  foreach name {core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3} {
    lappend partition_clock_pins "[$inst getName]/$name"
  }
}
set_class_hold_margin "partition inputs" $partition_clock_pins $constraints_hold_uncertainty $partition_hold_extra
set pass_clock_pins [get_pins -of_objects [get_cells u_pass_through.stage1_reg*] -filter "name == CLK"]
set_class_hold_margin "pt_in paths" $pass_clock_pins $constraints_hold_uncertainty $pass_hold_extra

# Repair setup and hold on extracted wires, routing each round again. The
# kit's delay cells are freed for hold alone, as in the tree stage.
unset_dont_use $hold_cells
repair_extracted 4 $eco_setup_margin $eco_hold_margin $hold_buffer_cap $rules $min_routing_layer $max_routing_layer
set_dont_use $hold_cells
# back to the constraints' uncertainty for the reports
set_class_hold_margin "macro inputs" $macro_pins $constraints_hold_uncertainty 0
set_class_hold_margin "partition inputs" $partition_clock_pins $constraints_hold_uncertainty 0
set_class_hold_margin "pt_in paths" $pass_clock_pins $constraints_hold_uncertainty 0

# Count what the router left
detailed_route -check_only -output_drc [file join $reports 5_eco_drc.rpt]
set stream [open [file join $reports 5_eco_drc.rpt]]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "eco: $violations routing violations"
set stream [open [file join $reports 5_eco_violations.rpt] w]
puts $stream "violations $violations"
close $stream
check_legal
global_connect
check_supplies

# Save the repaired routes
write_db [file join $results 5_eco.odb]
write_def [file join $results 5_eco.def]

# Report timing and hold buffers on extracted wires
extract_parasitics -ext_model_file $rules
report_corners eco [file join $reports 5_eco_corners.rpt]
report_register_arrival eco CORECLK {SS FF} 10
report_register_arrival eco SCANCLK {shift_SS shift_FF} 10
report_hold_share eco [file join $reports 5_eco_hold_share.rpt] $hold_buffer_percent
report_stage eco [file join $reports 5_eco.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > [file join $reports 5_eco_setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $reports 5_eco_hold_paths.rpt]
puts "eco: done"
