name,figure,value
hlu_slice,bench_halo_latency_cycles,7
hlu_slice,bench_window_cycles,9
hlu_slice,cell_area_um2,4693.48
hlu_slice,core_area_um2,13539
hlu_slice,die_area_um2,14313
hlu_slice,excepted_endpoints,0
hlu_slice,exceptions,4
hlu_slice,hold_slack_ns,0.004733
hlu_slice,period_ns,0.909
hlu_slice,power_mw,65.113
hlu_slice,setup_slack_ns,0.008305
hlu_slice,synth_cells,25732
hlu_slice,timed_endpoints,36940
hlu_slice,wire_length_um,243669
