name,figure,value
hlu_slice,bench_halo_latency_cycles,7
hlu_slice,bench_window_cycles,9
hlu_slice,cell_area_um2,4751.69
hlu_slice,core_area_um2,13617.5
hlu_slice,die_area_um2,14394.5
hlu_slice,excepted_endpoints,0
hlu_slice,exceptions,3
hlu_slice,hold_slack_ns,0.000426
hlu_slice,period_ns,0.909
hlu_slice,power_mw,67.3763
hlu_slice,setup_slack_ns,0.008823
hlu_slice,synth_cells,25716
hlu_slice,timed_endpoints,42562
hlu_slice,wire_length_um,245520
hlu_top,bench_halo_latency_cycles,18
hlu_top,bench_mbist_cycles,1463
hlu_top,bench_window_cycles,9
hlu_top,cell_area_um2,2359.09
hlu_top,core_area_um2,142864
hlu_top,die_area_um2,143544
hlu_top,excepted_endpoints,288
hlu_top,exceptions,5
hlu_top,hold_slack_ns,0.003094
hlu_top,period_ns,0.909
hlu_top,power_mw,350.316
hlu_top,setup_slack_ns,0.003768
hlu_top,synth_cells,6838
hlu_top,timed_endpoints,45039
hlu_top,wire_length_um,169165
