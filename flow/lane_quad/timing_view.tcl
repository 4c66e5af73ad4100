# Partition timing view

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set corner $::env(CORNER)
source $flow_dir/../common/libraries.tcl
set results $::env(RESULTS_DIR)
set views $results/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
file mkdir $views

# Take the stage from the caller, the placement by default
set stage 3_place
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
read_db $results/$stage.odb

# Read the constraints without port drivers. The model would otherwise add
# the driver's delay on the clock port to every arc.
rename set_driving_cell {}
proc set_driving_cell {args} {}

# Time a routed stage on its trees and extracted wires, a placed one on estimates
if {[info exists ::env(SPEF_FILE)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $::env(SPEF_FILE)
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Free the scan enable and the chain ports, so that the model carries the
# chain arcs of shift beside the functional ones. The top times both modes
# on this one view, with its own clock muxes ahead of the clock pins.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in]
unset_path_exceptions -hold -from [get_ports scan_in]
unset_path_exceptions -to [get_ports scan_out]
unset_path_exceptions -hold -to [get_ports scan_out]

# Write the model of this corner alone
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: ${design}_$corner.lib written from $stage"
