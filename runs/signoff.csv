name,figure,value
tso_slice,bench_slice_gbps,272
tso_slice,bench_slice_latency_cycles,7
tso_slice,cell_area_um2,6166.17
tso_slice,core_area_um2,37803.8
tso_slice,die_area_um2,38928.5
tso_slice,excepted_endpoints,0
tso_slice,exceptions,6
tso_slice,hold_slack_ns,0.012771
tso_slice,period_ns,0.941176
tso_slice,power_mw,94.7789
tso_slice,setup_slack_ns,0.04303
tso_slice,synth_cells,26681
tso_slice,timed_endpoints,69849
tso_slice,wire_length_um,566612
tso_slice_eco,bench_slice_gbps,281.6
tso_slice_eco,bench_slice_latency_cycles,7
tso_slice_eco,cell_area_um2,6166.39
tso_slice_eco,core_area_um2,37803.8
tso_slice_eco,die_area_um2,38928.5
tso_slice_eco,excepted_endpoints,0
tso_slice_eco,exceptions,6
tso_slice_eco,hold_slack_ns,0.012771
tso_slice_eco,period_ns,0.909091
tso_slice_eco,power_mw,97.1979
tso_slice_eco,setup_slack_ns,0.019096
tso_slice_eco,synth_cells,26681
tso_slice_eco,timed_endpoints,69849
tso_slice_eco,wire_length_um,566614
tso_top,bench_slice_gbps,272
tso_top,bench_slice_latency_cycles,7
tso_top,cell_area_um2,7112.4
tso_top,core_area_um2,251462
tso_top,die_area_um2,253652
tso_top,excepted_endpoints,288
tso_top,exceptions,8
tso_top,hold_slack_ns,0.010026
tso_top,max_delays_ns,10.9412
tso_top,period_ns,0.941176
tso_top,power_mw,423.217
tso_top,setup_slack_ns,0.029806
tso_top,synth_cells,32942
tso_top,timed_endpoints,68451
tso_top,wire_length_um,834380
tso_top_eco,bench_slice_gbps,281.6
tso_top_eco,bench_slice_latency_cycles,7
tso_top_eco,cell_area_um2,7112.4
tso_top_eco,core_area_um2,251462
tso_top_eco,die_area_um2,253652
tso_top_eco,excepted_endpoints,288
tso_top_eco,exceptions,8
tso_top_eco,hold_slack_ns,0.010026
tso_top_eco,max_delays_ns,10.9091
tso_top_eco,period_ns,0.909091
tso_top_eco,power_mw,434.346
tso_top_eco,setup_slack_ns,0.022179
tso_top_eco,synth_cells,32942
tso_top_eco,timed_endpoints,68451
tso_top_eco,wire_length_um,834380
