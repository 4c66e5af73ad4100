# Lane partition placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/libraries.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/../common/reports.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
read_db $results/2_pdn.odb

# Read the constraints and wire estimates
read_checked_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Place globally to find where the flops sit. The scan enable is held
# untouched so that its own tree is built on every sink below.
set_dont_touch [get_nets $scan_enable]
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Stitch the scan chains by location and buffer the scan enable
stitch_scan_chains $scan_in_port $scan_out_port $scan_clock $scan_chain_limit $reports/3_scan_chains.txt
unset_dont_touch [get_nets $scan_enable]
buffer_tree $scan_enable $scan_enable_fanout BUFx4f_ASAP7_75t_L

# Hold each new buffer in the band where it was put
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      [lindex [$region getGroups] 0] addInst $inst
    }
  }
}

# Place again around the chain and tree changes
global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Free the lane bands, so that repair and the clock tree may use every row
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Repair slew, capacitance and fanout at the slow corner
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_legal

# Connect the new cells to the supplies
global_connect
check_supplies

# Report timing, area and utilization
estimate_parasitics -placement
check_constraints $reports/3_constraints.rpt
report_stage place $reports/3_place.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/3_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_hold_paths.rpt

# Save the placement
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
