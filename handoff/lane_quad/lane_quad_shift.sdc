# Lane partition, scan shift mode

# Scan clock. The top's clock muxes put it on the core and lane clock pins.
create_clock -name SCANCLK -period 10000 [get_ports {core_clk rx_clk_*}]
set_clock_uncertainty -setup 300 [get_clocks SCANCLK]
set_clock_uncertainty -hold 8 [get_clocks SCANCLK]

# Hold the reset synchronizers out of reset
set_case_analysis 1 [get_ports scan_mode]

# Shift through the scan data inputs with every clock gate open
set_case_analysis 1 [get_ports scan_en]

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

# Tester timing. The top's 2.0 ns plus 100 ps for its chain buffer and repeaters over up to 250 um.
set outside [at_mean_arrival SCANCLK]
set inputs [get_ports {rx_data_* rx_sync_* rx_valid_* rx_rst_n_* core_rst_n lane_hold_* link_active reg_valid reg_write reg_addr reg_wdata scan_in}]
set_input_delay {*}$outside -max 2100 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2100 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# seed_select is tied at the top and never changes while a lane runs. Bound it like a reset.
set_max_delay 800 -ignore_clock_latency -from [get_ports seed_select]

# A tied input has no hold requirement
set_false_path -hold -from [get_ports seed_select]

# Scan flops sample SI while scan_en is 1, so their functional D pins are never sampled in this mode. The kit's scan
# flop carries an unconditioned D hold arc beside those conditioned on SE, which would pad paths that shift never
# samples. The scan shift simulation asserts that every scan flop's SE is 1 at every shift edge. Paths from ports
# keep their hold check, as every clocked port must.
set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == D"]
