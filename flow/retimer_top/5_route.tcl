# Top routing

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir .. common corners.tcl]
source [file join $flow_dir .. common checks.tcl]
source [file join $flow_dir .. common reports.tcl]
source [file join $flow_dir .. common corner_reports.tcl]
source [file join $flow_dir .. common modes.tcl]
source [file join $flow_dir top_procs.tcl]
source [file join $flow_dir corner_views.tcl]
read_db [file join $results 4_cts.odb]

# Read both modes once without the tree's arrivals, and time them. Timing
# warns of the fast corner's XOR arcs and of the partitions' tied
# seed_select pins, and those warnings would be taken for the constraints'.
set_mode func
read_checked_sdc $sdc_file
read_shift_mode $::env(SHIFT_SDC_FILE)
tee -variable link_messages -quiet {report_worst_slack -max}

# Read both modes again on the built tree
set ::clock_tree_built 1
read_checked_sdc $sdc_file
read_shift_mode $::env(SHIFT_SDC_FILE)
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use

# Keep free tracks on the lower layers, where pin access crowds them
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally. The router stops on overflow beyond the real tracks, and
# reports what is left over the adjusted capacity.
tee -variable route_log [list global_route -congestion_report_file [file join $reports 5_congestion.rpt] -verbose \
  -allow_congestion]
# Take the overflow from the final congestion report, since the extra
# iterations print no line once they reach zero
if {![regexp {Final congestion report.*?\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)[ \t]*\n} $route_log line adjusted_overflow]} {
  error "global route: no final congestion report in the log"
}
set overflow $adjusted_overflow
if {[regexp {exceed the adjusted capacity by \d+ tracks; all have free tracks} $route_log]} {
  set overflow 0
}
puts "global route: overflow $overflow, $adjusted_overflow over the adjusted capacity"
set stream [open [file join $reports 5_overflow.rpt] w]
puts $stream "overflow $overflow\nadjusted_overflow $adjusted_overflow"
close $stream
# Go on to detailed routing past a small overflow, which the detailed
# router can still clear, and stop on a large one
if {$overflow > $overflow_limit} {
  write_db [file join $results 5_groute_overflow.odb]
  error "global route: overflow $overflow, over the limit of $overflow_limit, see [file join $reports 5_congestion.rpt]"
}

# Count the wire that crosses the macro column on each layer. The macros
# block the layers below M5, so the read data and pass-through must cross
# above them.
proc report_macro_crossings {report_file} {
  set block [ord::get_db_block]
  set macros [find_blocks fakeregfile_32x46]
  set west [[[lindex $macros 0] getBBox] xMin]
  set east [[[lindex $macros 0] getBBox] xMax]
  set counts [dict create]
  set guides 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    foreach guide [$net getGuides] {
      incr guides
      set box [$guide getBox]
      if {[$box xMin] < $west && [$box xMax] > $east} {
        dict incr counts [[$guide getLayer] getName]
      }
    }
  }
  if {$guides == 0} {
    error "global route: no route guides to count the macro column crossings from"
  }
  set stream [open $report_file w]
  puts $stream "layer guides_across_macro_column"
  foreach layer [lsort [dict keys $counts]] {
    puts $stream "$layer [dict get $counts $layer]"
    puts "global route: [dict get $counts $layer] guides cross the macro column on $layer"
  }
  close $stream
}
report_macro_crossings [file join $reports 5_macro_crossings.rpt]

# Report timing on the global routes without repairing it. Their estimates
# put delays of microseconds on a few hundred paths, and hold repair chased
# those with thousands of cells that the router then could not place wires
# around, so repair stays with the placement estimates of the tree stage.
estimate_parasitics -global_routing
report_corners groute [file join $reports 5_groute_corners.rpt]

# Cure antenna violations on the global routes
repair_antennas
check_antennas

# Route in detail
detailed_route \
  -output_drc [file join $reports 5_route_drc.rpt] \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_iterations \
  -verbose 1

# Count what the router left
set violations 0
if {[file exists [file join $reports 5_route_drc.rpt]]} {
  set stream [open [file join $reports 5_route_drc.rpt]]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "detailed route: $violations violations"
set stream [open [file join $reports 5_route_violations.rpt] w]
puts $stream "violations $violations"
close $stream

# Save the routes before extraction
write_db [file join $results 5_route.odb]
write_def [file join $results 5_route.def]

# Report timing on extracted wires
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_corners route [file join $reports 5_route_corners.rpt]
report_stage route [file join $reports 5_route.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > [file join $reports 5_setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $reports 5_hold_paths.rpt]
puts "route: done"
