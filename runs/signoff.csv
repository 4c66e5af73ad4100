name,figure,value
lane_quad,bench_forwarded_words_per_us,15996
lane_quad,bench_latency_cycles,17.49
lane_quad,cell_area_um2,3181.41
lane_quad,core_area_um2,4930.08
lane_quad,die_area_um2,5085.04
lane_quad,excepted_endpoints,640
lane_quad,exceptions,18
lane_quad,hold_slack_ns,0.00742
lane_quad,max_delays_ns,0.8
lane_quad,period_ns,0.888889
lane_quad,power_mw,7.83979
lane_quad,setup_slack_ns,0.077966
lane_quad,synth_cells,12335
lane_quad,timed_endpoints,23600
lane_quad,wire_length_um,107972
