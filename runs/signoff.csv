name,figure,value
hlu_slice,bench_halo_latency_cycles,7
hlu_slice,bench_window_cycles,9
hlu_slice,cell_area_um2,4727.99
hlu_slice,core_area_um2,13617.5
hlu_slice,die_area_um2,14394.5
hlu_slice,excepted_endpoints,0
hlu_slice,exceptions,4
hlu_slice,hold_slack_ns,0.00558
hlu_slice,period_ns,0.909
hlu_slice,power_mw,67.4274
hlu_slice,setup_slack_ns,0.005611
hlu_slice,synth_cells,25716
hlu_slice,timed_endpoints,36976
hlu_slice,wire_length_um,247623
