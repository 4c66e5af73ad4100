# Lane partition floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/libraries.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/scan.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# Read the netlist
read_verilog $::env(NETLIST)
link_design $design

# Swap in scan flops before the outline is sized
swap_scan_flops $scan_enable

# Read and check the constraints
read_checked_sdc $::env(SDC_FILE)
check_constraints $reports/1_constraints.rpt

# Sum the cell area after the scan swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Take the core from the released die, in whole sites and rows
set site_width 0.054
set row_height 0.27
set core_width [expr {round(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
if {abs($core_width + 2 * $core_margin - $die_width) > 1e-6 || abs($core_height + 2 * $core_margin - $die_height) > 1e-6} {
  error [format "floorplan: die %.3f x %.3f um leaves no whole sites and rows inside its %.2f um margin" \
    $die_width $die_height $core_margin]
}
puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

# Stop when the cells outgrow the released outline. Moving the outline
# would move the pins that the top is routed to.
set utilization [expr {$cell_area / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.1f%%, target %.0f%%, limit %.0f%%" \
  [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_limit}]]
if {$utilization > $utilization_limit} {
  error [format "floorplan: %.1f um2 of cells fill %.1f%% of the released core, over the %.0f%% limit" \
    $cell_area [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}

# Make the rows and tracks
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Insert taps
source $flow_dir/../common/taps.tcl

# Constrain pins to their edge, and lane pins to their lane's band
set band_height [expr {$core_height / $lane_count}]
foreach side {west east} edge {left right} {
  set patterns [set pins_$side]
  set free {}
  set lanes {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    if {[regexp {_([0-9]+)(\[[0-9]+\])?$} $name -> lane]} {
      dict lappend lanes $lane $name
    } else {
      lappend free $name
    }
  }
  dict for {lane names} $lanes {
    set low [expr {$core_margin + $lane * $band_height}]
    set high [expr {$low + $band_height}]
    set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $low]-[format %.3f $high]
    puts "pins: [llength $names] pins of lane $lane on the $side edge"
  }
  if {[llength $free] > 0} {
    set_io_pin_constraint -pin_names $free -region $edge:*
    puts "pins: [llength $free] shared pins on the $side edge"
  }
}

# Place the pins, then put each where the release has it, since the top is
# routed to them
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0
source [file join $flow_dir .. common released_pins.tcl]
place_released_pins [file join $flow_dir released_pins.csv]

# Hold each lane's cells in its band
source $flow_dir/lane_bands.tcl

# Save the floorplan
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
