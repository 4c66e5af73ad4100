# Retimer top level, scan shift mode

# Scan clock. It reaches the partitions' core and lane clock pins through the top's clock muxes.
create_clock -name SCANCLK -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks SCANCLK]
set_clock_uncertainty -hold 8 [get_clocks SCANCLK]

# Put every clock root on scan_clk
set_case_analysis 1 [get_ports scan_mode]

# Shift through the scan data inputs with every clock gate open
set_case_analysis 1 [get_ports scan_en]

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

# Tester timing on every port
set outside [at_mean_arrival SCANCLK]
set inputs [get_ports {rx_data_* rx_sync_* rx_valid_* rx_rst_n_* tx_ready_* cfg_in_data cfg_in_valid cfg_out_ready pt_in core_rst_n scan_in}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The functional clocks reach only the clock muxes, which case analysis holds on scan_clk
set functional_clocks [get_ports {core_clk rx_clk_*}]
set_input_delay {*}$outside -max 2000 $functional_clocks
set_input_delay {*}$outside -min 0 $functional_clocks

# Scan flops sample SI while scan_en is 1, so their functional D pins are never sampled in this mode. The kit's scan
# flop carries an unconditioned D hold arc beside those conditioned on SE, which would pad paths that shift never
# samples. The scan shift simulation asserts that every scan flop's SE is 1 at every shift edge. Paths from ports
# keep their hold check, as every clocked port must.
set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == D"]
