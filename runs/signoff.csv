name,figure,value
tau_slice,cell_area_um2,4324.59
tau_slice,core_area_um2,10232
tau_slice,die_area_um2,25627
tau_slice,excepted_endpoints,0
tau_slice,exceptions,4
tau_slice,hold_slack_ns,0.009226
tau_slice,period_ns,0.714
tau_slice,power_mw,69.6774
tau_slice,setup_slack_ns,0.021873
tau_slice,synth_cells,21910
tau_slice,timed_endpoints,39426
tau_slice,wire_length_um,235222
tau_top,bench_frame_current_entries,929
tau_top,bench_frame_cycles,7378
tau_top,bench_frame_map_entries,1010
tau_top,cell_area_um2,15568.7
tau_top,core_area_um2,368487
tau_top,die_area_um2,369841
tau_top,excepted_endpoints,2016
tau_top,exceptions,21
tau_top,frame_overrun_cycles,-1021
tau_top,hold_slack_ns,0.001011
tau_top,max_delays_ns,15.714
tau_top,period_ns,0.714
tau_top,power_mw,584.041
tau_top,setup_slack_ns,0.000133
tau_top,synth_cells,55804
tau_top,timed_endpoints,160639
tau_top,wire_length_um,1.41434e+06
