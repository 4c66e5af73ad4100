# Lane partition fill and final views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/corners.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/reports.tcl
source $flow_dir/../common/corner_reports.tcl
source $flow_dir/../common/modes.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set final $results/final
file mkdir $reports $final
read_db $results/5_route.odb
set_thread_count $::env(FLOW_THREADS)

# Fill every free site of the rows
filler_placement $fill_cells
check_legal

# Connect the fill and decap cells to the supplies
global_connect
check_supplies

# Check the routes against the fill
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set stream [open $reports/6_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "final: $violations routing violations"
if {$violations > 0} {
  error "final: $violations routing violations, see $reports/6_final_drc.rpt"
}

# Save the database, layout and netlist before extraction
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_def $final/$design.def
write_verilog $final/$design.v

# Extract with the platform's rules, for the top's timing and the views.
# The design is timed once first, so that the kit's warning on the fast
# corner's XOR cells is not taken for one of the constraints'.
tee -variable link_messages -quiet {report_worst_slack -max}
set ::clock_tree_built 1
set_mode func
read_checked_sdc $::env(SDC_FILE)
read_shift_mode $::env(SHIFT_SDC_FILE)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$design.spef
read_spef $final/$design.spef

# Report timing on the extracted wires
report_corners final $reports/6_final_corners.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/6_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/6_hold_paths.rpt
