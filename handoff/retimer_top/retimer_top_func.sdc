# Retimer top level, functional mode

# Core clock
create_clock -name CORECLK -period 888.889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks CORECLK]
set_clock_uncertainty -hold 8 [get_clocks CORECLK]

# Recovered lane clocks
for {set lane 0} {$lane < 16} {incr lane} {
    create_clock -name RXCLK$lane -period 1000 [get_ports rx_clk_$lane]
    set_clock_uncertainty -setup 30 [get_clocks RXCLK$lane]
    set_clock_uncertainty -hold 8 [get_clocks RXCLK$lane]
}

# Select the functional clock at every clock mux, the partitions' too
set_case_analysis 0 [get_ports scan_mode]

# Keep every scan flop and clock gate on its functional input
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The deskew macro has a typical view only, so its delays get 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# West edge, receive lanes. The budget counts from the lane clock port, because no register of this level runs
# on a lane clock. Timed flat, the mean would fall inside the partition, 240 ps behind the port.
for {set lane 0} {$lane < 16} {incr lane} {
    set outside [list -clock RXCLK$lane]
    set inputs [get_ports [list rx_data_$lane rx_sync_$lane rx_valid_$lane]]
    set_input_delay {*}$outside -max 400 $inputs
    set_input_delay {*}$outside -min 0 $inputs
}

# East edge, transmit lanes
set outside [at_mean_arrival CORECLK]
set tx_outputs [get_ports {tx_data_* tx_sync_* tx_valid_*}]
set_output_delay {*}$outside -max 400 $tx_outputs
set_output_delay {*}$outside -min 0 $tx_outputs
set_input_delay {*}$outside -max 400 [get_ports tx_ready_*]
set_input_delay {*}$outside -min 0 [get_ports tx_ready_*]

# North edge, configuration streams
set cfg_inputs [get_ports {cfg_in_data cfg_in_valid cfg_out_ready}]
set_input_delay {*}$outside -max 450 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data cfg_out_valid}]
set_output_delay {*}$outside -max 450 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs


# scan_clk reaches only the clock muxes, which case analysis holds on the functional clocks
set_input_delay {*}$outside -max 450 [get_ports scan_clk]
set_input_delay {*}$outside -min 0 [get_ports scan_clk]

# Reverse-direction lane bus
set_input_delay {*}$outside -max 480 [get_ports pt_in]
set_input_delay {*}$outside -min 0 [get_ports pt_in]
set_output_delay {*}$outside -max 450 [get_ports pt_out]
set_output_delay {*}$outside -min 0 [get_ports pt_out]

# The core reset is synchronized in the reset control. Bound its wire below the core period.
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n]

# Release is timed by the synchronizer, not by the port
set_false_path -hold -from [get_ports core_rst_n]

# Lane resets pass through port buffers to the partitions' reset_sync. Bound them below the shorter period.
set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst_n_*]

# Removal is left to reset_sync inside each partition
set_false_path -hold -from [get_ports rx_rst_n_*]

# Chain ports carry nothing while scan_en is 0. Bound them at the tester's 2000 ps of the shift mode, because
# shift hold pads the chain outputs of the partitions' receive flops by up to 500 ps at SS.
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in]

# Chain input unused in this mode
set_false_path -hold -from [get_ports scan_in]

# Chain output unused in this mode, bounded as above
set_max_delay 2000 -ignore_clock_latency -to [get_ports scan_out]

# Chain output unused in this mode
set_false_path -hold -to [get_ports scan_out]
