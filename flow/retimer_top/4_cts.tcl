# Top clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir .. common corners.tcl]
source [file join $flow_dir .. common checks.tcl]
source [file join $flow_dir .. common reports.tcl]
source [file join $flow_dir .. common corner_reports.tcl]
source [file join $flow_dir .. common modes.tcl]
source [file join $flow_dir top_procs.tcl]
source [file join $flow_dir corner_views.tcl]
read_db [file join $results 3_place.odb]

# Take the strips' regions away. Every row lies in a strip once the
# channels are cut, so the placed cells stay in their strips, and the
# buffers of the tree and of hold repair, which join no group, find rows
# beside them. The strip boxes are kept for the utilization report.
set ::strip_boxes {}
foreach region [[ord::get_db_block] getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::strip_boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
puts "cts: [llength $::strip_boxes] strip regions taken away"

# Read both modes and the wire estimates. Clock wires are priced on the
# layer that they will take, since the platform's clock value is far above it.
set_mode func
read_checked_sdc $sdc_file
read_shift_mode $::env(SHIFT_SDC_FILE)
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

# Find the core clock root, the output of the clock mux that carries CORECLK
proc core_clock_root {} {
  foreach pin [get_pins -of_objects [get_cells u_core_clock_mux.*] -filter "direction == output"] {
    if {"CORECLK" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      return [get_full_name [get_nets -of_objects $pin]]
    }
  }
  error "clock tree: no CORECLK output on u_core_clock_mux"
}
set root_net [core_clock_root]
puts "clock tree: CORECLK root net $root_net"

# Take the macro and partition clock pins off the core clock. The builder
# would give the macros a tree of their own, clocked well ahead of the flops
# that feed them, and it brings the partitions' pins in too early for their
# own insertion delay.
set macros [find_blocks fakeregfile_32x46]
set partitions [find_blocks lane_quad]
set macro_clocks {}
foreach inst $macros {
  foreach name $macro_clock_pins {
    lappend macro_clocks [$inst findITerm $name]
  }
}
set partition_clocks {}
foreach inst $partitions {
  lappend partition_clocks [$inst findITerm $quad_clock_pin]
}
foreach iterm [concat $macro_clocks $partition_clocks] {
  $iterm disconnect
}
puts "clock tree: [llength $macro_clocks] macro and [llength $partition_clocks] partition clock pins taken off $root_net"

# Build the register tree from the mux. The receive and scan clocks get no
# tree, because they only pass the port buffers to the partitions.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew \
  -max_sink_slew $clock_max_sink_slew \
  -no_gate_clones

# Take out the root buffers that the builder put at the clock ports. The
# receive and scan clocks only pass their port buffers to the partitions,
# and the core tree starts at the mux.
set port_roots {}
foreach port [get_ports [concat $functional_clock_ports scan_clk]] {
  set bterm [[db_block] findBTerm [get_full_name $port]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match clkbuf* [[$iterm getInst] getName]]} {
      lappend port_roots [[$iterm getInst] getName]
    }
  }
}
if {[llength $port_roots] > 0} {
  remove_buffers {*}$port_roots
}
puts "clock tree: [llength $port_roots] root buffers taken off the clock ports"

# List the nets of the tree with their driver, following only the tree's
# buffers from the root, so that no net lies behind a clock gate. A leaf
# drives register clock pins.
proc register_tree_nets {root_name} {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  set found {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        incr registers
      } elseif {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set pin [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
        lassign [$driver getLocation] x y
        lappend found [list $net $x $y [get_property $pin arrival_max_rise] [expr {$registers > 0}]]
      }
    }
  }
  return $found
}

# Manhattan distance from a pin to a tree net's driver
proc pin_distance {iterm tree_net} {
  lassign [$iterm getAvgXY] found x y
  lassign $tree_net net net_x net_y
  return [expr {abs($net_x - $x) + abs($net_y - $y)}]
}

# Gather the register arrivals of the built tree at the slow corner
set root_net [core_clock_root]
set tree_nets [register_tree_nets $root_net]
set arrivals [lsort -real [lmap pin [all_registers -clock_pins -clock CORECLK] {get_property $pin arrival_max_rise}]]
set register_median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "clock tree: %d register pins from %.1f to %.1f ps, median %.1f ps" [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end] $register_median]

# Give each macro a clock buffer of its own, on the net that feeds the
# nearest leaf, so that it sees a leaf's arrival. Hung on a leaf itself,
# the macro's two clock pins (25 fF each) slowed that leaf's register pins
# past the slew limit at TT. A leaf more than macro_clock_lead ahead of the
# median register, such as one that feeds clock gates, is passed over, and
# so is a net that far ahead of the leaf, where a branch climbs to the upper
# tree in fewer levels.
set block [ord::get_db_block]
set macro_buffer [[ord::get_db] findMaster $clock_root_buffer]
set net_arrival [dict create]
foreach tree_net $tree_nets {
  dict set net_arrival [[lindex $tree_net 0] getName] [lindex $tree_net 3]
}
foreach inst $macros {
  set pins [lmap name $macro_clock_pins {$inst findITerm $name}]
  set best {}
  foreach tree_net $tree_nets {
    if {![lindex $tree_net 4]} continue
    if {$register_median - [lindex $tree_net 3] > $macro_clock_lead} continue
    set distance [pin_distance [lindex $pins 0] $tree_net]
    if {$best eq "" || $distance < $best_distance} {
      set best $tree_net
      set best_distance $distance
    }
  }
  set leaf [lindex $best 0]
  set leaf_arrival [lindex $best 3]
  set parent $leaf
  for {set level 0} {$level < $macro_clock_levels} {incr level} {
    set above {}
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set above [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$above eq "" || $above eq "NULL"} {
      error "clock tree: leaf [$leaf getName] has no buffer $macro_clock_levels levels above it for [$inst getName]"
    }
    if {$level > 0 && $leaf_arrival - [dict get $net_arrival [$above getName]] > $macro_clock_lead} {
      break
    }
    set parent $above
  }
  set name [string map {. _ [ _ ] _} [$inst getName]]
  set buffer [odb::dbInst_create $block $macro_buffer clock_macro_buffer_$name]
  set net [odb::dbNet_create $block clock_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  $buffer setLocation [expr {$x - [dbu 3.0]}] $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s clocked by %s on %s (%.1f ps), beside leaf %s (%.1f ps)" [$inst getName] \
    [$buffer getName] [$parent getName] [dict get $net_arrival [$parent getName]] [$leaf getName] $leaf_arrival]
}

# Hang each partition clock pin on the tree net whose arrival, plus the
# partition's own insertion delay, comes nearest the median register arrival.
# Nets far from the pin are passed over, because their wire would add delay.
set quad_insertion [view_clock_insertion $quad_lib $quad_clock_pin $quad_clock_slew]
puts [format "clock tree: partition insertion %.1f ps at %s from its view" $quad_insertion $quad_clock_pin]
set partition_target [expr {$register_median - $quad_insertion}]
foreach iterm $partition_clocks {
  set best {}
  foreach tree_net $tree_nets {
    set distance [microns [pin_distance $iterm $tree_net]]
    if {$distance > $quad_clock_reach} continue
    set cost [expr {abs([lindex $tree_net 3] - $partition_target) + $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $tree_net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "clock tree: no tree net within $quad_clock_reach um of [[$iterm getInst] getName]"
  }
  $iterm connect [lindex $best 0]
  puts [format "clock tree: %s/%s on %s, arrival %.1f ps for a target of %.1f ps" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[lindex $best 0] getName] [lindex $best 3] $partition_target]
}

# Release 1.3: a short scan clock to the clock muxes in place of the one the
# builder padded, and the top's chains ordered by clock leaf
source [file join $flow_dir hold_recovery.tcl]
set scan_trunk [build_scan_clock scan_clk $scan_clock_buffer $scan_clock_span]
order_top_chains_by_leaf [file join $reports 4_chain_order.txt]

# Read the constraints again on the built tree, so that the port budgets
# count from its mean arrival
set ::clock_tree_built 1
read_checked_sdc $sdc_file
read_shift_mode $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
balance_scan_branch $scan_trunk u_core_clock_mux.u_mux/B1 $scan_clock_buffer $quad_lib $quad_clock_slew \
  $scan_clock_delay_cap
report_scan_clock [file join $reports 4_scan_clock.rpt]
report_register_arrival cts_built CORECLK {SS FF} 10
report_register_arrival cts_built SCANCLK {shift_SS shift_FF} 10
report_corners cts_built [file join $reports 4_cts_built_corners.rpt]

# Repair setup, then hold in both modes at both corners
repair_timing -setup

# Free the kit's delay cells for hold repair alone. The thin-cell pattern
# bars them, and buffers alone were too many for the west strip.
unset_dont_use $hold_cells
# Let hold take setup slack where legalization crowds the strips, because
# most misses sit on port paths with hundreds of picoseconds of setup slack.
# Repairing first where setup allows left the channel mouths too crowded to
# route.
repair_hold $hold_margin $hold_buffer_cap -allow_setup_violations
set_dont_use $hold_cells
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_legal
check_blocks

# Connect the new cells to the supplies
global_connect
check_supplies

# Report timing, clocks, hold buffers, area and utilization
estimate_parasitics -placement
report_corners cts [file join $reports 4_cts_corners.rpt]
report_hold_share cts [file join $reports 4_hold_share.rpt] $hold_buffer_percent
report_stage cts [file join $reports 4_cts.rpt]
report_strip_utilization [file join $reports 4_strips.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > [file join $reports 4_setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $reports 4_hold_paths.rpt]

# Save the tree
write_db [file join $results 4_cts.odb]
write_def [file join $results 4_cts.def]
write_verilog [file join $results 4_cts.v]
puts "cts: done"
