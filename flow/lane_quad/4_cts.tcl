# Lane partition clock trees

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/corners.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/../common/scan_order.tcl
source $flow_dir/../common/reports.tcl
source $flow_dir/../common/corner_reports.tcl
source $flow_dir/../common/modes.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
read_db $results/3_place.odb

# Read the constraints and wire estimates. Clock wires are priced on the
# layer that they will take, since the platform's clock value is far above it.
set_mode func
read_checked_sdc $::env(SDC_FILE)
read_shift_mode $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Buffer every input at its pin
buffer_ports -inputs -buffer_cell $port_buffer
detailed_placement
estimate_parasitics -placement

# Build every tree from its clock port, each leaf on its own lane's registers
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew \
  -max_sink_slew $clock_max_sink_slew \
  -no_gate_clones

# Find the cells of each receive tree, from its port through its
# buffers and clock gates, that lie outside its lane's band. With move set,
# put each one two rows inside the band, for the legalizer to settle.
proc check_receive_trees {move} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band_height [expr {[$core dy] / $::lane_count}]
  set margin [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set outside 0
  for {set lane 0} {$lane < $::lane_count} {incr lane} {
    set low [expr {[$core yMin] + $lane * $band_height}]
    set high [expr {$low + $band_height}]
    set nets [list [[$block findBTerm rx_clk_$lane] getNet]]
    set cells 0
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|AO22|ICG)} [[$inst getMaster] getName]]} {
          continue
        }
        incr cells
        lassign [$inst getLocation] x y
        set top [expr {$y + [[$inst getMaster] getHeight]}]
        if {$y < $low || $top > $high} {
          puts "clock tree: [$inst getName] of RXCLK$lane lies outside its band"
          incr outside
          if {$move} {
            set y [expr {$y < $low ? $low + $margin : $high - $margin - [[$inst getMaster] getHeight]}]
            $inst setLocation $x $y
          }
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    puts "clock tree: RXCLK$lane has $cells cells, checked against its band"
  }
  return $outside
}

# Move the receive tree cells that the builder put outside their band
set moved [check_receive_trees 1]
detailed_placement
if {[check_receive_trees 0] > 0} {
  error "clock tree: receive tree cells lie outside their lane's band"
}
puts "clock tree: $moved receive tree cells moved into their band"

# Keep the flops of one clock leaf together along each chain
order_scan_chains_by_leaf $scan_in_port $scan_out_port $reports/4_scan_chains.txt

# Read the constraints again on the built trees, so that the port budgets
# count from each tree's mean arrival
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
read_shift_mode $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement

# Repair setup, then hold in both modes at both corners. The margin covers the few
# picoseconds by which hold inside the block reads worse in flat timing.
repair_timing -setup
repair_hold $hold_margin $hold_buffer_percent

# Legalize
detailed_placement
optimize_mirroring
check_legal

# Connect the new cells to the supplies
global_connect
check_supplies

# Report timing, clocks, area and utilization
estimate_parasitics -placement
report_corners cts $reports/4_cts_corners.rpt
report_stage cts $reports/4_cts.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/4_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/4_hold_paths.rpt

# Save the trees
write_db $results/4_cts.odb
write_def $results/4_cts.def
