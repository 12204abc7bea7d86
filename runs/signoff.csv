name,figure,value
oba_slice,bench_descents_per_kcycle,533.6
oba_slice,bench_window_end_ns,688.993
oba_slice,bench_window_start_ns,51.486
oba_slice,cell_area_um2,4846.81
oba_slice,core_area_um2,19317.9
oba_slice,die_area_um2,20610.3
oba_slice,excepted_endpoints,0
oba_slice,exceptions,5
oba_slice,hold_slack_ns,0.012338
oba_slice,period_ns,1.157
oba_slice,power_mw,30.6872
oba_slice,setup_slack_ns,0.056668
oba_slice,synth_cells,27275
oba_slice,timed_endpoints,43071
oba_slice,wire_length_um,261796
