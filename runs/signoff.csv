name,figure,value
lane_quad,bench_forwarded_words_per_us,16000
lane_quad,bench_latency_cycles,14.49
lane_quad,cell_area_um2,3213.78
lane_quad,core_area_um2,4930.08
lane_quad,die_area_um2,5085.04
lane_quad,excepted_endpoints,6203
lane_quad,exceptions,19
lane_quad,hold_slack_ns,0.006296
lane_quad,max_delays_ns,0.8
lane_quad,period_ns,0.888889
lane_quad,power_mw,8.1683
lane_quad,setup_slack_ns,0.034456
lane_quad,synth_cells,12483
lane_quad,timed_endpoints,23632
lane_quad,wire_length_um,111198
retimer_top,bench_forwarded_words_per_us,16000
retimer_top,bench_latency_cycles,14.49
retimer_top,cell_area_um2,8464.33
retimer_top,core_area_um2,40180.6
retimer_top,die_area_um2,41092
retimer_top,excepted_endpoints,12779
retimer_top,exceptions,13
retimer_top,hold_slack_ns,0.007534
retimer_top,max_delays_ns,2.8
retimer_top,period_ns,0.888889
retimer_top,power_mw,100.575
retimer_top,setup_slack_ns,0.026211
retimer_top,synth_cells,32709
retimer_top,timed_endpoints,57060
retimer_top,wire_length_um,454605
