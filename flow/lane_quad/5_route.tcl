# Lane partition routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/corners.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/reports.tcl
source $flow_dir/../common/corner_reports.tcl
source $flow_dir/../common/modes.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
read_db $results/4_cts.odb

# Time the design once before the constraints. The fast corner's XOR cells
# lack an arc of the slow ones, and the kit's warning would be taken for one
# of the constraints'.
tee -variable link_messages -quiet {report_worst_slack -max}

# Read the constraints on the built trees
set ::clock_tree_built 1
set_mode func
read_checked_sdc $::env(SDC_FILE)
read_shift_mode $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_thread_count $::env(FLOW_THREADS)

# Keep free tracks on the lower layers, where pin access crowds them
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally. The router stops on overflow beyond the real tracks, and
# reports what is left over the adjusted capacity.
tee -variable route_log [list global_route -congestion_report_file $reports/5_congestion.rpt -verbose]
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
set stream [open $reports/5_overflow.rpt w]
puts $stream "overflow $overflow\nadjusted_overflow $adjusted_overflow"
close $stream
if {$overflow > 0} {
  error "global route: overflow $overflow, see $reports/5_congestion.rpt"
}

# Report timing on the global routes
estimate_parasitics -global_routing
report_corners groute $reports/5_groute_corners.rpt

# Repair what the global routes cost, then route the changed nets again
global_route -start_incremental
repair_timing -setup
repair_hold $hold_margin $hold_buffer_percent
detailed_placement
check_legal
global_route -end_incremental
global_connect
check_supplies
estimate_parasitics -global_routing
report_corners grepair $reports/5_grepair_corners.rpt

# Cure antenna violations on the global routes
repair_antennas
check_antennas

# Route in detail
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_iterations \
  -verbose 1

# Count what the router left
set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
  set stream [open $reports/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "detailed route: $violations violations"
if {$violations > 0} {
  write_db $results/5_route_violations.odb
  error "detailed route: $violations violations, see $reports/5_route_drc.rpt"
}

# Save the routes before extraction
write_db $results/5_route.odb
write_def $results/5_route.def

# Report timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corners route $reports/5_route_corners.rpt
report_stage route $reports/5_route.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/5_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/5_hold_paths.rpt
