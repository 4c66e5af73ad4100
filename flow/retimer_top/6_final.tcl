# Top fill and final views

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir .. common corners.tcl]
source [file join $flow_dir .. common checks.tcl]
source [file join $flow_dir .. common reports.tcl]
source [file join $flow_dir .. common corner_reports.tcl]
source [file join $flow_dir .. common modes.tcl]
source [file join $flow_dir top_procs.tcl]
source [file join $flow_dir corner_views.tcl]
set design retimer_top
set final [file join $results final]
file mkdir $final
read_db [file join $results 5_eco.odb]

# Fill every free site of the rows
filler_placement $fill_cells
check_legal

# Connect the fill and decap cells to the supplies
global_connect
check_supplies

# Check the routes against the fill
detailed_route -check_only -output_drc [file join $reports 6_final_drc.rpt]
set stream [open [file join $reports 6_final_drc.rpt]]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "final: $violations routing violations"
set stream [open [file join $reports 6_final_violations.rpt] w]
puts $stream "violations $violations"
close $stream

# Save the database, layout and netlist before extraction
write_db [file join $results 6_final.odb]
write_def [file join $results 6_final.def]
write_verilog [file join $results 6_final.v]
write_def [file join $final $design.def]
write_verilog [file join $final $design.v]

# Read both modes once without the tree's arrivals, and time them. Timing
# warns of the fast corner's XOR arcs and of the partitions' tied
# seed_select pins, and those warnings would be taken for the constraints'.
set_mode func
read_checked_sdc $sdc_file
read_shift_mode $::env(SHIFT_SDC_FILE)
tee -variable link_messages -quiet {report_worst_slack -max}

# Read both modes again on the built tree, then extract with the platform's
# rules. The kit has one set of rules, so the same parasitics serve every
# corner.
set ::clock_tree_built 1
read_checked_sdc $sdc_file
read_shift_mode $::env(SHIFT_SDC_FILE)
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $final $design.spef]
read_spef [file join $final $design.spef]

# Report timing, clocks, hold buffers and area on the extracted wires
report_corners final [file join $reports 6_final_corners.rpt]
report_hold_share final [file join $reports 6_hold_share.rpt] $hold_buffer_percent
report_stage final [file join $reports 6_final.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > [file join $reports 6_setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $reports 6_hold_paths.rpt]
puts "final: done"
