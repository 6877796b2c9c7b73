name,figure,value
tso_slice,bench_slice_gbps,272
tso_slice,bench_slice_latency_cycles,7
tso_slice,cell_area_um2,6145.08
tso_slice,core_area_um2,37765.8
tso_slice,die_area_um2,38889.7
tso_slice,excepted_endpoints,0
tso_slice,exceptions,6
tso_slice,hold_slack_ns,0.004276
tso_slice,period_ns,0.941176
tso_slice,power_mw,94.0907
tso_slice,setup_slack_ns,0.058955
tso_slice,synth_cells,27102
tso_slice,timed_endpoints,70779
tso_slice,wire_length_um,574963
tso_slice_eco,bench_slice_gbps,281.6
tso_slice_eco,bench_slice_latency_cycles,7
tso_slice_eco,cell_area_um2,6145.08
tso_slice_eco,core_area_um2,37765.8
tso_slice_eco,die_area_um2,38889.7
tso_slice_eco,excepted_endpoints,0
tso_slice_eco,exceptions,6
tso_slice_eco,hold_slack_ns,0.004276
tso_slice_eco,period_ns,0.909091
tso_slice_eco,power_mw,96.4809
tso_slice_eco,setup_slack_ns,0.02687
tso_slice_eco,synth_cells,27102
tso_slice_eco,timed_endpoints,70779
tso_slice_eco,wire_length_um,574963
tso_top,bench_slice_gbps,272
tso_top,bench_slice_latency_cycles,7
tso_top,cell_area_um2,6732.88
tso_top,core_area_um2,250845
tso_top,die_area_um2,253032
tso_top,excepted_endpoints,288
tso_top,exceptions,8
tso_top,hold_slack_ns,0.006635
tso_top,max_delays_ns,10.9412
tso_top,period_ns,0.941176
tso_top,power_mw,419.619
tso_top,setup_slack_ns,0.071934
tso_top,synth_cells,31755
tso_top,timed_endpoints,68589
tso_top,wire_length_um,832228
tso_top_eco,bench_slice_gbps,281.6
tso_top_eco,bench_slice_latency_cycles,7
tso_top_eco,cell_area_um2,6738.7
tso_top_eco,core_area_um2,250845
tso_top_eco,die_area_um2,253032
tso_top_eco,excepted_endpoints,288
tso_top_eco,exceptions,8
tso_top_eco,hold_slack_ns,0.00944
tso_top_eco,max_delays_ns,10.9091
tso_top_eco,period_ns,0.909091
tso_top_eco,power_mw,430.605
tso_top_eco,setup_slack_ns,0.039838
tso_top_eco,synth_cells,31755
tso_top_eco,timed_endpoints,68589
tso_top_eco,wire_length_um,832277
