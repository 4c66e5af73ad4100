# Top layout settings

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Paths
set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file normalize [file join $flow_dir .. ..]]

# Read the router's own commands from the hooks beside the build scripts
source [setting LAYOUT_HOOKS [file join $project_dir tools layout_hooks.tcl]]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
}
set platform_dir $::env(PLATFORM_DIR)
set results [setting RESULTS_DIR [file join $project_dir build retimer_top]]
set reports [setting REPORTS_DIR [file join $results reports]]
file mkdir $reports

set_thread_count [setting FLOW_THREADS 3]

# Inputs
set netlist [setting NETLIST [file join $project_dir build synth retimer_top synth.v]]
set sdc_file [setting SDC_FILE [file join $project_dir constraints retimer_top_func.sdc]]
set quad_lef [setting QUAD_LEF [file join $project_dir build lane_quad views lane_quad.lef]]
set quad_lib [setting QUAD_LIB [file join $project_dir build lane_quad views lane_quad_SS.lib]]
set macro_lef [file join $platform_dir lef fakeregfile_32x46.lef]
set macro_lib [setting MACRO_LIB [file join $project_dir build macros fakeregfile_32x46.lib]]
set strips_file [file join $flow_dir strips.json]

# Floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_margin 1.08
set tap_distance 25
set port_buffer BUFx4_ASAP7_75t_L
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pass_window 26.0
set pass_window_west 40.0
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL*}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.216
set m5_pitch 5.4
set rail_end_inset 0.3
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 10.8
set mesh_width 1.6
set mesh_pitch 10.8

# Placement
set min_routing_layer M2
set max_routing_layer M7
set place_density 0.60
set scan_enable scan_en
set scan_chain_limit 250
set scan_enable_fanout 24
set top_scan_chains 52
set max_wire_length 40
set crossing_wire_length 120

# Floorplan and scan targets read by the floorplan check
set core_utilization 0.52
set utilization_limit 0.62
set pins_west {rx_* pt_out*}
set pins_east {tx_* pt_in*}
set pins_north {cfg_* core_clk core_rst_n scan_clk scan_mode scan_en}
set pins_south {scan_in* scan_out*}
set max_supply_layer M9
set scan_in_port scan_in
set scan_out_port scan_out
set functional_clock_ports {core_clk rx_clk_*}

# Timing corners after placement
set timing_corners {SS FF}

# Clock tree and repair
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# Sign-off's clock pin slew limit at TT
set clock_max_sink_slew 60
set clock_max_skew 30
set macro_clock_pins {wclk rclk}
set quad_clock_pin core_clk
# Slew at which the partition's insertion delay is read from its view
set quad_clock_slew 30
set quad_clock_reach 100
set hold_margin 5
# Margins of the repair on extracted wires. Hold repair pads only the ends
# that miss its margin. Sign-off, one corner at a time, picks its own
# reference register for the port budgets, and flat timing counts the port
# budgets from a mean arrival that takes in the partitions' flops: with 8 ps
# a chain input into a partition read -4.1 ps flat in shift at SS, so the
# margin is 14 ps. Setup asks 25 ps of the scrambler's XOR chains, which end
# at 5 ps with none.
set eco_hold_margin 14
set eco_setup_margin 25
# The macro's clock buffer hangs this many tree levels above the leaf
# nearest the macro
set macro_clock_levels 1
set hold_buffer_percent 10
set hold_buffer_cap 30
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Global and detailed routing
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.1 M7 0.2}
set route_iterations 64
set overflow_limit 12000

# Fill in every threshold flavour, because a gap takes the flavour of the cells beside it
set fill_cells {}
foreach vt {L R SL} {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}

# Each class of hold buffer is taken back at its cause (release notes,
# section Release 1.3)
# The scan clock reaches the clock muxes through a short tree of these
# buffers, with a repeater every span microns
set scan_clock_buffer BUFx12f_ASAP7_75t_L
set scan_clock_span 60.0
set scan_clock_delay_cap 12
# The routed repair's margin of each class of end, set from the
# difference between the repair's own timer session (both modes, SS and
# FF) and sign-off, end by end (run R16): up to 9 ps on the top's own
# flops (chain hops and the rest), up to 17.5 ps on the deskew macros'
# pins, and none on the pt_in ends, which the session reads 1.6 to 2.6 ps
# below sign-off. Chain inputs into the partitions keep the 14 ps of
# release 1.2, which flat timing across the levels needs. A pin's own
# hold uncertainty replaces the constraints' 8 ps, so a class's margin
# goes on as 8 ps plus its difference from the base at its capture pins.
set eco_hold_margin 9
set constraints_hold_uncertainty 8
set macro_hold_extra 9
set partition_hold_extra 5
set pass_hold_extra -7
set macro_clock_levels 2
set macro_clock_lead 45
