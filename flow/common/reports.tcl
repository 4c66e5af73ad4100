# Stage reports

# Write setup slack per clock, cell count, area and utilization
proc report_stage {stage report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $report_file w]

  # sum the setup slack of each clock group, then of all groups together,
  # which also holds gating checks, path delays and asynchronous checks
  puts $stream [format "%-10s %10s %10s %10s" group wns_ps tns_ps failing]
  set groups {}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  foreach group [concat [lsort $groups] all] {
    set options [expr {$group eq "all" ? {} : [list -path_group $group]}]
    set paths [find_timing_paths {*}$options -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    set tns 0.0
    foreach path $paths {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set line [format "%-10s %10.1f %10.1f %10d" $group $wns $tns [llength $paths]]
    puts $stream $line
    puts "$stage timing: $line"
  }

  # count cells and area without taps and end caps
  set cells 0
  set slvt 0
  set area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $size}]
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + $size}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($area + $tap_area) / $core_area}]
  set summary [format "cells %d, SLVT %.1f%%, cell area %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cells [expr {100.0 * $slvt / $cells}] $area $core_area $utilization]
  puts $stream $summary
  puts "$stage: $summary"
  close $stream
}
