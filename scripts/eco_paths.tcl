# Worst paths through the cells of the functional ECO

set check "eco paths"
if {[catch {source [file join [file dirname [info script]] read_levels.tcl]} message]} {
  puts "$check: FAIL $message"
  exit 1
}
set report_file [setting $check REPORT_FILE]

# The added gates and registers, by the names that the patch gives them
set cells [get_cells -quiet {eco_* *.restart_down_reg*}]
if {[llength $cells] == 0} {
  stop_check $check "no ECO cell in $top_netlist"
}
set outputs [get_pins -quiet -of_objects $cells -filter "direction == output"]
set registers [get_cells -quiet *.restart_down_reg*]
puts "$check: [llength $cells] cells, [llength $registers] registers"

# Report setup and hold through each output and into each register
set stream [open $report_file w]
puts $stream "ECO paths, $top, mode $mode, corner $corner"
close $stream
foreach delay {max min} {
  report_checks -path_delay $delay -through $outputs -format full_clock_expanded -digits 1 >> $report_file
  report_checks -path_delay $delay -to [get_pins -of_objects $registers -filter "direction == input"] \
    -format full_clock_expanded -digits 1 >> $report_file
  foreach path [find_timing_paths -path_delay $delay -through $outputs -group_path_count 1] {
    puts "$check: $delay worst through the ECO cells [format %.1f [get_property $path slack]]"
  }
}
puts "$check: PASS reports in $report_file"
