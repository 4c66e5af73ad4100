name,figure,value
lane_quad,bench_forwarded_words_per_us,16000
lane_quad,bench_latency_cycles,16.75
lane_quad,cell_area_um2,3248.29
lane_quad,core_area_um2,4930.08
lane_quad,die_area_um2,5085.04
lane_quad,excepted_endpoints,640
lane_quad,exceptions,18
lane_quad,hold_slack_ns,0.004938
lane_quad,max_delays_ns,0.8
lane_quad,period_ns,0.888889
lane_quad,power_mw,8.19365
lane_quad,setup_slack_ns,0.024994
lane_quad,synth_cells,12347
lane_quad,timed_endpoints,23600
lane_quad,wire_length_um,109177
