# Lane partition layout settings

# design
set design lane_quad
set lane_count 4

# floorplan
set core_utilization 0.58
set utilization_limit 0.64
set core_aspect 0.713
set core_margin 0.54
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pins_west {rx_*}
set pins_east {lane_* reg_* quad_active link_active core_clk core_rst_n seed_select scan_*}
set tap_distance 25
set band_net_limit 16
set band_column_min 3.0
set band_buffer_share 0.05

# routing
set min_routing_layer M2
set max_routing_layer M6

# scan
set scan_enable scan_en
set scan_clock SCANCLK
set functional_clock_ports {core_clk rx_clk_*}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_limit 250
set scan_enable_fanout 24

# placement
set place_density 0.70
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* DFFL* ICG*}

# picture, one colour per lane
set image_groups {u_*_0.* u_*_1.* u_*_2.* u_*_3.*}
