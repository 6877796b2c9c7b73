name,figure,value
tso_slice,bench_slice_gbps,272
tso_slice,bench_slice_latency_cycles,7
tso_slice,cell_area_um2,6552.43
tso_slice,core_area_um2,37803.8
tso_slice,die_area_um2,38928.5
tso_slice,excepted_endpoints,0
tso_slice,exceptions,6
tso_slice,hold_slack_ns,0.012302
tso_slice,period_ns,0.941176
tso_slice,power_mw,95.0508
tso_slice,setup_slack_ns,0.040945
tso_slice,synth_cells,26768
tso_slice,timed_endpoints,69849
tso_slice,wire_length_um,577179
