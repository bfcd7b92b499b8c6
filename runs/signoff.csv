name,figure,value
slice_engine,bench_lanes,2
slice_engine,bench_slice_ns,123247
slice_engine,cell_area_um2,11915.1
slice_engine,core_area_um2,29484.1
slice_engine,die_area_um2,30243.8
slice_engine,excepted_endpoints,0
slice_engine,exceptions,2
slice_engine,hold_slack_ns,-0.002937
slice_engine,period_ns,0.943
slice_engine,power_mw,78.2389
slice_engine,setup_slack_ns,0.01208
slice_engine,synth_cells,80090
slice_engine,timed_endpoints,35900
slice_engine,wire_length_um,390945
