# Lane partition layout settings

# Read the router's own commands from the hooks beside the build scripts
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
} else {
  source [file join [file dirname [file normalize [info script]]] .. .. tools layout_hooks.tcl]
}

# design
set design lane_quad
set lane_count 4

# floorplan
# The partition's outline and pins are released and the top is built
# around them, so a new synthesis must not move them. The die is the
# released one (5,085 um2) and the cells only have to fit inside it.
set die_width 84.078
set die_height 60.48
set core_margin 0.54
set core_utilization 0.58
set utilization_limit 0.64
# The routed limit adds the cells that only exist after placement to the
# placement limit: clock trees and port buffers (5% of cell area) and hold
# buffers up to their 8% budget, so 0.64 / (1 - 0.05 - 0.08) = 0.736.
set routed_utilization_limit 0.73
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

# timing corners after placement
set timing_corners {SS FF}

# input buffers, ahead of the clock tree
set port_buffer BUFx2_ASAP7_75t_L

# clock tree and repair
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# Sign-off's clock pin slew limit at TT
set clock_max_sink_slew 60
set clock_max_skew 15
# Hold repair pads only the ends that miss its margin, on global-route
# estimates. Extraction took about 3 ps off those ends, and sign-off read
# 1.6 ps at FF with a margin of 6, so 10 keeps the release 1.0 hold figure.
set hold_margin 10
set hold_buffer_percent 40

# global and detailed routing
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2}
set route_iterations 64

# fill in every threshold flavour, because a gap takes the flavour of the cells beside it
set fill_cells {}
foreach vt {L R SL} {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}
