# Lane partition, functional mode

# Core clock
create_clock -name CORECLK -period 888.889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks CORECLK]
set_clock_uncertainty -hold 8 [get_clocks CORECLK]

# Recovered lane clocks
foreach lane {0 1 2 3} {
    create_clock -name RXCLK$lane -period 1000 [get_ports rx_clk_$lane]
    set_clock_uncertainty -setup 30 [get_clocks RXCLK$lane]
    set_clock_uncertainty -hold 8 [get_clocks RXCLK$lane]
}

# Keep the reset synchronizers on their own clear
set_case_analysis 0 [get_ports scan_mode]

# Keep every scan flop and clock gate on its functional input
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# East-edge outputs drive top wire across the channel and into the top's strips, up to about 30 fF before the top's first buffer
set_load 30 [get_ports {lane_data_* lane_valid_* lane_down_* lane_overflow_* quad_active reg_rdata reg_ack}]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# West edge, receive lanes. The top's 400 ps plus 50 ps for its port buffer and the wire across its west strip.
# The budget counts from the lane clock pin, not from the mean arrival inside, because the top has no register
# on a lane clock and its own budget counts from the clock port. The hold padding then stays inside the partition.
foreach lane {0 1 2 3} {
    set outside [list -clock RXCLK$lane]
    set inputs [get_ports [list rx_data_$lane rx_sync_$lane rx_valid_$lane]]
    set_input_delay {*}$outside -max 450 $inputs
    set_input_delay {*}$outside -min 0 $inputs
}

# East edge, lane words into the deskew macro write pins. The macro's 50 ps setup with its 10% derate, 20 ps of top wire and 125 ps for the top's hold buffers at SS.
set outside [at_mean_arrival CORECLK]
set lane_words [get_ports {lane_data_* lane_valid_*}]
set_output_delay {*}$outside -max 200 $lane_words
set_output_delay {*}$outside -min 0 $lane_words

# East edge, status and register read data. The top keeps 550 ps for repeated wire over up to 250 um, a logic level and its register's setup.
set status [get_ports {lane_down_* lane_overflow_* quad_active reg_rdata reg_ack}]
set_output_delay {*}$outside -max 550 $status
set_output_delay {*}$outside -min 0 $status

# East edge, controls and register bus. The top keeps 550 ps for its register's clock-to-output, a logic level and the same wire.
set controls [get_ports {lane_hold_* link_active reg_valid reg_write reg_addr reg_wdata core_rst_n}]
set_input_delay {*}$outside -max 550 $controls
set_input_delay {*}$outside -min 0 $controls

# Lane resets assert asynchronously and release through each lane's reset_sync. Bound the wire to its clear pins below the shorter period.
set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst_n_*]

# Removal is left to reset_sync, which releases on its own clock
set_false_path -hold -from [get_ports rx_rst_n_*]

# seed_select is tied at the top and never changes while a lane runs. Bound it like a reset.
set_max_delay 800 -ignore_clock_latency -from [get_ports seed_select]

# A tied input has no hold requirement
set_false_path -hold -from [get_ports seed_select]

# Chain ports carry nothing while scan_en is 0. Bound them so that the chain wiring stays short.
set_max_delay 800 -ignore_clock_latency -from [get_ports scan_in]

# Chain input unused in this mode
set_false_path -hold -from [get_ports scan_in]

# Chain output unused in this mode, bounded as above
set_max_delay 800 -ignore_clock_latency -to [get_ports scan_out]

# Chain output unused in this mode
set_false_path -hold -to [get_ports scan_out]

# Clock crossings
foreach lane {0 1 2 3} {
    # Gray write pointer, overflow toggle, reset-done and the buffer words that they qualify reach CORECLK through sync_cell. 800 ps lies below both periods, so that a pointer code settles at the first stage before the next one leaves.
    set_max_delay 800 -ignore_clock_latency -from [get_clocks RXCLK$lane] -to [get_clocks CORECLK]

    # Synchronized into CORECLK, so no hold relation exists
    set_false_path -hold -from [get_clocks RXCLK$lane] -to [get_clocks CORECLK]

    # Gray read pointer reaches the lane clock through sync_cell, bounded for the same reason
    set_max_delay 800 -ignore_clock_latency -from [get_clocks CORECLK] -to [get_clocks RXCLK$lane]

    # Synchronized into the lane clock, so no hold relation exists
    set_false_path -hold -from [get_clocks CORECLK] -to [get_clocks RXCLK$lane]
}
