name,figure,value
tau_slice,bench_frame_current_entries,929
tau_slice,bench_frame_cycles,7377
tau_slice,bench_frame_map_entries,1010
tau_slice,cell_area_um2,4340.29
tau_slice,core_area_um2,10232
tau_slice,die_area_um2,25627
tau_slice,excepted_endpoints,0
tau_slice,exceptions,4
tau_slice,hold_slack_ns,0.008784
tau_slice,period_ns,0.714
tau_slice,power_mw,69.228
tau_slice,setup_slack_ns,0.020525
tau_slice,synth_cells,21910
tau_slice,timed_endpoints,39426
tau_slice,wire_length_um,235976
