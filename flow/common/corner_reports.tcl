# Corner reports

# Sum the worst and total negative slack of one check in one scene
proc corner_slack {scene delay} {
  set worst [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set failing [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  return [list $wns $tns [llength $failing]]
}

# Write setup and hold slack in every scene, then skew and insertion of
# each functional clock at every corner
proc report_corners {stage report_file} {
  set stream [open $report_file w]
  puts $stream [format "%-8s %-6s %10s %10s %8s" scene check wns_ps tns_ps failing]
  set scenes {}
  foreach scene [get_scenes] {
    lappend scenes [get_name $scene]
  }
  foreach scene $scenes {
    foreach check {setup hold} delay {max min} {
      lassign [corner_slack $scene $delay] wns tns failing
      set line [format "%-8s %-6s %10.1f %10.1f %8d" $scene $check $wns $tns $failing]
      puts $stream $line
      puts "$stage slack: $line"
    }
  }
  close $stream

  # read each tree's rising-edge insertion and skew
  set stream [open $report_file a]
  puts $stream [format "\n%-8s %-8s %12s %12s %10s" corner clock min_ps max_ps skew_ps]
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  foreach corner $::timing_corners {
    foreach clock [lsort $clocks] {
      tee -variable latency -quiet [list report_clock_latency -clock $clock -corner $corner]
      if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\s*\n\s*([-0-9.]+) skew} $latency -> earliest latest skew]} {
        error "$stage clock: no latency for $clock at $corner"
      }
      set line [format "%-8s %-8s %12.1f %12.1f %10.1f" $corner $clock $earliest $latest $skew]
      puts $stream $line
      puts "$stage clock: $line"
    }
  }

  # sum the hold buffers against the standard cells, fill and taps aside
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $size}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $size}]
      incr hold_count
    }
  }
  set line [format "hold buffers %d, %.1f um2, %.1f%% of %.1f um2 of cells" $hold_count $hold_area \
    [expr {100.0 * $hold_area / $cell_area}] $cell_area]
  puts $stream "\n$line"
  puts "$stage: $line"
  close $stream
}
