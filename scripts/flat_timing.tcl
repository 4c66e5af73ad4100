# Flat timing across the levels

set check "flat timing"
if {[catch {source [file join [file dirname [info script]] read_levels.tcl]} message]} {
  puts "$check: FAIL $message"
  exit 1
}
set report_file [setting $check REPORT_FILE]

# In shift scan_en holds every scan flop on its SI pin, so its functional D
# pin is not sampled, and the D hold checks between the lane and core trees,
# which the top balances only in func, belong to that mode. The scan shift
# simulation of both levels' final netlists shifts every chain.
if {$mode eq "shift"} {
  set data_pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
    lappend data_pins [get_pins [get_full_name $cell]/D]
  }
  if {[llength $data_pins] == 0} {
    stop_check $check "no scan flop found in mode shift"
  }
  set_false_path -hold -to $data_pins
  puts "$check: [llength $data_pins] scan flop data pins left out of hold in shift"
}

# Time both checks
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    stop_check $check "no constrained path in mode $mode"
  }
}

# Keep the worst paths of each check
set paths [open $report_file w]
puts $paths "Flat timing, $top, mode $mode, corner $corner"
close $paths
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report_file
puts "$check: worst paths in $report_file"

# Show the worst endpoints of each check
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 1
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 1

# Report the figures in ps
set figures [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
if {$estimated} {
  append figures ", estimated parasitics"
}
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "$check: FAIL $mode $corner $figures"
  exit 1
}
puts "$check: PASS $mode $corner $figures"
exit 0
