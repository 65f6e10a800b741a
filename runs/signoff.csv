name,figure,value
rdu_slice,bench_accumulations_per_kcycle,15796
rdu_slice,bench_cycles,4149
rdu_slice,bench_lanes,2
rdu_slice,bench_shift_end_ns,2006
rdu_slice,bench_shift_start_ns,10
rdu_slice,cell_area_um2,4347.48
rdu_slice,core_area_um2,11281.4
rdu_slice,die_area_um2,11758
rdu_slice,excepted_endpoints,558
rdu_slice,exceptions,9
rdu_slice,hold_slack_ns,0.007098
rdu_slice,max_delays_ns,18.528
rdu_slice,period_ns,1.176
rdu_slice,power_mw,33.9953
rdu_slice,setup_slack_ns,0.038172
rdu_slice,synth_cells,29316
rdu_slice,timed_endpoints,26746
rdu_slice,wire_length_um,144815
