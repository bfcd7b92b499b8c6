name,figure,value
slice_compounder,bench_lanes,2
slice_compounder,bench_slice_ns,123247
slice_compounder,cell_area_um2,2623.54
slice_compounder,core_area_um2,203735
slice_compounder,die_area_um2,205809
slice_compounder,excepted_endpoints,8312
slice_compounder,exceptions,19
slice_compounder,hold_slack_ns,0.004782
slice_compounder,max_delays_ns,10.943
slice_compounder,period_ns,0.943
slice_compounder,power_mw,351.001
slice_compounder,setup_slack_ns,0.020372
slice_compounder,slice_time_ns,123247
slice_compounder,synth_cells,11049
slice_compounder,timed_endpoints,21091
slice_compounder,wire_length_um,313080
slice_compounder_b1,bench_lanes,2
slice_compounder_b1,bench_slice_ns,123247
slice_compounder_b1,cell_area_um2,2623.54
slice_compounder_b1,core_area_um2,203735
slice_compounder_b1,die_area_um2,205809
slice_compounder_b1,excepted_endpoints,8316
slice_compounder_b1,exceptions,19
slice_compounder_b1,hold_slack_ns,0.004782
slice_compounder_b1,max_delays_ns,10.943
slice_compounder_b1,period_ns,0.943
slice_compounder_b1,power_mw,351.896
slice_compounder_b1,setup_slack_ns,0.020347
slice_compounder_b1,slice_time_ns,123247
slice_compounder_b1,synth_cells,11073
slice_compounder_b1,timed_endpoints,21093
slice_compounder_b1,wire_length_um,314141
slice_engine,bench_lanes,2
slice_engine,bench_slice_ns,123247
slice_engine,cell_area_um2,11287.6
slice_engine,core_area_um2,31301.1
slice_engine,die_area_um2,32081.2
slice_engine,excepted_endpoints,0
slice_engine,exceptions,1
slice_engine,hold_slack_ns,0.001256
slice_engine,period_ns,0.943
slice_engine,power_mw,78.1269
slice_engine,setup_slack_ns,0.008984
slice_engine,synth_cells,79142
slice_engine,timed_endpoints,44863
slice_engine,wire_length_um,396955
slice_engine_b1,bench_lanes,2
slice_engine_b1,bench_slice_ns,123247
slice_engine_b1,cell_area_um2,11287.6
slice_engine_b1,core_area_um2,31301.1
slice_engine_b1,die_area_um2,32081.2
slice_engine_b1,excepted_endpoints,0
slice_engine_b1,exceptions,1
slice_engine_b1,hold_slack_ns,0.001256
slice_engine_b1,period_ns,0.943
slice_engine_b1,power_mw,78.3167
slice_engine_b1,setup_slack_ns,0.008985
slice_engine_b1,synth_cells,79242
slice_engine_b1,timed_endpoints,44863
slice_engine_b1,wire_length_um,397114
