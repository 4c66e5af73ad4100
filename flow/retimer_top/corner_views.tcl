# Block views and hold share

# Read the partition and macro views at each corner, and add them to the
# corner's files, which the shift scenes are made from
set quad_view_dir [file dirname $quad_lib]
foreach corner $timing_corners {
  set view [file join $quad_view_dir lane_quad_$corner.lib]
  read_liberty -corner $corner $view
  read_liberty -corner $corner $macro_lib
  dict lappend corner_libraries $corner $view $macro_lib
}

# Sum the hold buffers against the top's own standard cells. Blocks, taps,
# fill and decap cells are left out, because the budget is set on the
# logic of this level alone.
proc report_hold_share {stage report_file limit_percent} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $size}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $size}]
      incr hold_count
    }
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  set line [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of the top's standard cells, limit %.0f%%" \
    $hold_count $hold_area $share $cell_area $limit_percent]
  set stream [open $report_file w]
  puts $stream $line
  close $stream
  puts "$stage: $line"
  return $share
}
