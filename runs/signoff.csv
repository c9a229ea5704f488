name,figure,value
det_tile,bench_latency_cycles,143
det_tile,bench_llr_per_kcycle,6000
det_tile,bench_traffic_end_ns,57134
det_tile,bench_traffic_start_ns,54274
det_tile,cell_area_um2,4201.59
det_tile,core_area_um2,7163.18
det_tile,die_area_um2,7540.51
det_tile,excepted_endpoints,0
det_tile,exceptions,2
det_tile,hold_slack_ns,0.00864
det_tile,period_ns,1.176
det_tile,power_mw,3.04313
det_tile,setup_slack_ns,0.091432
det_tile,synth_cells,30445
det_tile,timed_endpoints,13972
det_tile,wire_length_um,136779
det_tile-eco,bench_latency_cycles,143
det_tile-eco,bench_llr_per_kcycle,6000
det_tile-eco,bench_traffic_end_ns,57134
det_tile-eco,bench_traffic_start_ns,54274
det_tile-eco,cell_area_um2,4201.59
det_tile-eco,core_area_um2,7163.18
det_tile-eco,die_area_um2,7540.51
det_tile-eco,excepted_endpoints,0
det_tile-eco,exceptions,2
det_tile-eco,hold_slack_ns,0.011933
det_tile-eco,period_ns,1.176
det_tile-eco,power_mw,2.89702
det_tile-eco,setup_slack_ns,0.091433
det_tile-eco,synth_cells,30445
det_tile-eco,timed_endpoints,13972
det_tile-eco,wire_length_um,136779
det_top,bench_latency_cycles,143
det_top,bench_llr_per_kcycle,6000
det_top,bench_traffic_end_ns,57134
det_top,bench_traffic_start_ns,54274
det_top,cell_area_um2,6339.98
det_top,core_area_um2,105293
det_top,die_area_um2,106770
det_top,excepted_endpoints,908
det_top,exceptions,18
det_top,hold_slack_ns,0.009347
det_top,max_delays_ns,11.176
det_top,period_ns,1.176
det_top,power_mw,66.0071
det_top,setup_slack_ns,0.007496
det_top,synth_cells,38635
det_top,timed_endpoints,32706
det_top,wire_length_um,491420
det_top-eco,bench_latency_cycles,143
det_top-eco,bench_llr_per_kcycle,6000
det_top-eco,bench_traffic_end_ns,57134
det_top-eco,bench_traffic_start_ns,54274
det_top-eco,cell_area_um2,6339.98
det_top-eco,core_area_um2,105293
det_top-eco,die_area_um2,106770
det_top-eco,excepted_endpoints,908
det_top-eco,exceptions,18
det_top-eco,hold_slack_ns,0.01007
det_top-eco,max_delays_ns,11.176
det_top-eco,period_ns,1.176
det_top-eco,power_mw,64.6404
det_top-eco,setup_slack_ns,0.00749
det_top-eco,synth_cells,38635
det_top-eco,timed_endpoints,32706
det_top-eco,wire_length_um,491420
