name,figure,value
oba_slice,bench_descents_per_kcycle,533.6
oba_slice,bench_window_end_ns,690.15
oba_slice,bench_window_start_ns,52.643
oba_slice,cell_area_um2,5329.41
oba_slice,core_area_um2,21203.4
oba_slice,die_area_um2,22556.6
oba_slice,excepted_endpoints,0
oba_slice,exceptions,5
oba_slice,hold_slack_ns,0.016636
oba_slice,period_ns,1.157
oba_slice,power_mw,31.4352
oba_slice,setup_slack_ns,0.05575
oba_slice,synth_cells,29435
oba_slice,timed_endpoints,48024
oba_slice,wire_length_um,289375
oba_top,bench_keys_per_kcycle,651.5
oba_top,bench_window_end_ns,4546.9
oba_top,bench_window_start_ns,2802.9
oba_top,cell_area_um2,5775.5
oba_top,core_area_um2,186370
oba_top,die_area_um2,190344
oba_top,excepted_endpoints,32359
oba_top,exceptions,24
oba_top,hold_slack_ns,0.013123
oba_top,max_delays_ns,56.157
oba_top,period_ns,1.157
oba_top,power_mw,152.212
oba_top,setup_slack_ns,0.051759
oba_top,synth_cells,29495
oba_top,timed_endpoints,51388
oba_top,wire_length_um,292813
oba_top_eco,bench_keys_per_kcycle,651.5
oba_top_eco,bench_window_end_ns,4546.9
oba_top_eco,bench_window_start_ns,2802.9
oba_top_eco,cell_area_um2,5707.08
oba_top_eco,core_area_um2,186370
oba_top_eco,die_area_um2,190344
oba_top_eco,excepted_endpoints,38869
oba_top_eco,exceptions,24
oba_top_eco,hold_slack_ns,0.012679
oba_top_eco,max_delays_ns,56.157
oba_top_eco,period_ns,1.157
oba_top_eco,power_mw,152.17
oba_top_eco,setup_slack_ns,0.046893
oba_top_eco,synth_cells,29649
oba_top_eco,timed_endpoints,51675
oba_top_eco,wire_length_um,295440
