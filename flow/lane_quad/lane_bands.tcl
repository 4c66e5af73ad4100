# Lane bands

# Seed the lanes from the receive clocks and from the unit instance names
set lane_of {}
foreach clock [all_clocks] {
  if {[regexp {^RXCLK([0-9]+)$} [get_name $clock] -> lane]} {
    foreach cell [all_registers -clock $clock -cells] {
      dict set lane_of [[sta::sta_to_db_inst $cell] getName] $lane
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^u_[a-z_]+_([0-9]+)\.} [$inst getName] -> lane] && $lane < $lane_count} {
    dict set lane_of [$inst getName] $lane
  }
}

# Give each unnamed cell the lane of all its lane neighbours. Wide nets,
# such as resets and the scan enable, tell nothing and are skipped.
set changed 1
for {set pass 0} {$changed && $pass < 20} {incr pass} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $lane_of $name] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $band_net_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $lane_of $other_name]} {
          dict incr votes [dict get $lane_of $other_name]
        }
      }
    }
    if {[dict size $votes] == 1} {
      dict set lane_of $name [lindex [dict keys $votes] 0]
      set changed 1
    }
  }
}

# Sum the area of each lane and of the shared cells
set shared_area 0.0
set lane_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[dict exists $lane_of [$inst getName]]} {
    set lane [dict get $lane_of [$inst getName]]
    if {![dict exists $lane_area $lane]} {
      dict set lane_area $lane 0.0
    }
    dict set lane_area $lane [expr {[dict get $lane_area $lane] + $size}]
  } else {
    set shared_area [expr {$shared_area + $size}]
  }
}

# Size a free column at the east edge for the shared cells and the buffers
# to come. The placer closes a region to every cell outside its group, so
# these need rows of their own.
set column_width [expr {max($band_column_min, ($shared_area + $band_buffer_share * $cell_area) / $core_utilization / $core_height)}]
set column_width [expr {ceil($column_width / $site_width) * $site_width}]
set band_right [expr {$core_margin + $core_width - $column_width}]
puts [format "bands: shared cells %.1f um2, free column %.2f um wide" $shared_area $column_width]

# Make one region and group for each lane
foreach lane [lsort -integer [dict keys $lane_area]] {
  set low [expr {$core_margin + $lane * $band_height}]
  set high [expr {$low + $band_height}]
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($core_margin * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round($band_right * $dbu)}] [expr {round($high * $dbu)}]
  set group [odb::dbGroup_create $region lane_$lane]
  set members 0
  dict for {name member_lane} $lane_of {
    if {$member_lane == $lane} {
      $group addInst [$block findInst $name]
      incr members
    }
  }
  set density [expr {[dict get $lane_area $lane] / (($band_right - $core_margin) * $band_height)}]
  puts [format "bands: lane %d holds %d cells, %.1f um2, %.0f%% of its band" \
    $lane $members [dict get $lane_area $lane] [expr {100 * $density}]]
}
