name,figure,value
jorhat_fre,bench_cycles,18943
jorhat_fre,bench_latency_cycles,18
jorhat_fre,bench_odd_from_ns,4919.08
jorhat_fre,bench_odd_to_ns,5034.82
jorhat_fre,bench_pixels_per_cycle,2
jorhat_fre,cell_area_um2,8389.52
jorhat_fre,core_area_um2,26901.8
jorhat_fre,die_area_um2,28366.8
jorhat_fre,excepted_endpoints,5109
jorhat_fre,exceptions,23
jorhat_fre,hold_slack_ns,0.002681
jorhat_fre,max_delays_ns,14.941
jorhat_fre,period_ns,0.941
jorhat_fre,power_mw,80.301
jorhat_fre,setup_slack_ns,0.024642
jorhat_fre,synth_cells,54416
jorhat_fre,timed_endpoints,34196
jorhat_fre,wire_length_um,306427
jorhat_fre_eco,bench_cycles,18943
jorhat_fre_eco,bench_latency_cycles,18
jorhat_fre_eco,bench_odd_from_ns,4919.08
jorhat_fre_eco,bench_odd_to_ns,5034.82
jorhat_fre_eco,bench_pixels_per_cycle,2
jorhat_fre_eco,cell_area_um2,8408.27
jorhat_fre_eco,core_area_um2,26901.8
jorhat_fre_eco,die_area_um2,28366.8
jorhat_fre_eco,excepted_endpoints,5109
jorhat_fre_eco,exceptions,23
jorhat_fre_eco,hold_slack_ns,0.005069
jorhat_fre_eco,max_delays_ns,14.941
jorhat_fre_eco,period_ns,0.941
jorhat_fre_eco,power_mw,80.2405
jorhat_fre_eco,setup_slack_ns,0.01768
jorhat_fre_eco,synth_cells,54523
jorhat_fre_eco,timed_endpoints,34196
jorhat_fre_eco,wire_length_um,307321
