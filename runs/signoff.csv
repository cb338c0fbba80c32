name,figure,value
jorhat_fre,bench_cycles,18943
jorhat_fre,bench_latency_cycles,18
jorhat_fre,bench_odd_from_ns,4919.08
jorhat_fre,bench_odd_to_ns,5034.82
jorhat_fre,bench_pixels_per_cycle,2
jorhat_fre,cell_area_um2,7440.95
jorhat_fre,core_area_um2,24361.4
jorhat_fre,die_area_um2,25756.4
jorhat_fre,excepted_endpoints,5125
jorhat_fre,exceptions,23
jorhat_fre,hold_slack_ns,0.007942
jorhat_fre,max_delays_ns,14.941
jorhat_fre,period_ns,0.941
jorhat_fre,power_mw,62.6109
jorhat_fre,setup_slack_ns,0.027649
jorhat_fre,synth_cells,55211
jorhat_fre,timed_endpoints,34250
jorhat_fre,wire_length_um,290885
