# Partition timing view

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set corner $::env(CORNER)
source $flow_dir/../common/libraries.tcl
set results $::env(RESULTS_DIR)
file mkdir $results/views
read_db $results/3_place.odb

# Read the constraints without port drivers. The model would otherwise add
# the driver's delay on the clock port to every arc.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the model of this corner alone
write_timing_model -library_name ${design}_$corner $results/views/${design}_$corner.lib
puts "views: ${design}_$corner.lib written"
