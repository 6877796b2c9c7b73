name,figure,value
tso_slice,bench_slice_gbps,272
tso_slice,bench_slice_latency_cycles,7
tso_slice,cell_area_um2,5936.66
tso_slice,core_area_um2,37486.3
tso_slice,die_area_um2,38603.2
tso_slice,excepted_endpoints,0
tso_slice,exceptions,6
tso_slice,hold_slack_ns,0.007656
tso_slice,period_ns,0.941176
tso_slice,power_mw,94.6616
tso_slice,setup_slack_ns,0.057989
tso_slice,synth_cells,25835
tso_slice,timed_endpoints,68367
tso_slice,wire_length_um,565965
tso_slice_eco,bench_slice_gbps,281.6
tso_slice_eco,bench_slice_latency_cycles,7
tso_slice_eco,cell_area_um2,5937.59
tso_slice_eco,core_area_um2,37486.3
tso_slice_eco,die_area_um2,38603.2
tso_slice_eco,excepted_endpoints,0
tso_slice_eco,exceptions,6
tso_slice_eco,hold_slack_ns,0.007656
tso_slice_eco,period_ns,0.909091
tso_slice_eco,power_mw,97.0694
tso_slice_eco,setup_slack_ns,0.045502
tso_slice_eco,synth_cells,25835
tso_slice_eco,timed_endpoints,68367
tso_slice_eco,wire_length_um,566011
tso_top,bench_slice_gbps,272
tso_top,bench_slice_latency_cycles,7
tso_top,cell_area_um2,6852.61
tso_top,core_area_um2,247158
tso_top,die_area_um2,249329
tso_top,excepted_endpoints,288
tso_top,exceptions,8
tso_top,hold_slack_ns,0.005634
tso_top,max_delays_ns,10.9412
tso_top,period_ns,0.941176
tso_top,power_mw,422.3
tso_top,setup_slack_ns,0.032072
tso_top,synth_cells,32259
tso_top,timed_endpoints,68451
tso_top,wire_length_um,836507
tso_top_eco,bench_slice_gbps,281.6
tso_top_eco,bench_slice_latency_cycles,7
tso_top_eco,cell_area_um2,6861.32
tso_top_eco,core_area_um2,247158
tso_top_eco,die_area_um2,249329
tso_top_eco,excepted_endpoints,288
tso_top_eco,exceptions,8
tso_top_eco,hold_slack_ns,0.005644
tso_top_eco,max_delays_ns,10.9091
tso_top_eco,period_ns,0.909091
tso_top_eco,power_mw,433.392
tso_top_eco,setup_slack_ns,0.046542
tso_top_eco,synth_cells,32259
tso_top_eco,timed_endpoints,68451
tso_top_eco,wire_length_um,836595
