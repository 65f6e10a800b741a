name,figure,value
rdu_slice,bench_accumulations_per_kcycle,15796
rdu_slice,bench_cycles,4149
rdu_slice,bench_lanes,2
rdu_slice,bench_shift_end_ns,2010
rdu_slice,bench_shift_start_ns,10
rdu_slice,bench_steady_end_ns,4015.86
rdu_slice,bench_steady_start_ns,487.864
rdu_slice,cell_area_um2,4347.48
rdu_slice,core_area_um2,11281.4
rdu_slice,die_area_um2,11758
rdu_slice,excepted_endpoints,835
rdu_slice,exceptions,10
rdu_slice,hold_slack_ns,0.007098
rdu_slice,max_delays_ns,18.528
rdu_slice,period_ns,1.176
rdu_slice,power_mw,33.9953
rdu_slice,setup_slack_ns,0.038172
rdu_slice,synth_cells,29316
rdu_slice,timed_endpoints,39733
rdu_slice,wire_length_um,144815
sternway_rdu,bench_accumulations_per_kcycle,15796
sternway_rdu,bench_cycles,4149
sternway_rdu,bench_lanes,2
sternway_rdu,bench_shift_end_ns,2010
sternway_rdu,bench_shift_start_ns,10
sternway_rdu,bench_steady_end_ns,4015.86
sternway_rdu,bench_steady_start_ns,487.864
sternway_rdu,cell_area_um2,4631.83
sternway_rdu,core_area_um2,134082
sternway_rdu,die_area_um2,134718
sternway_rdu,excepted_endpoints,12099
sternway_rdu,exceptions,16
sternway_rdu,hold_slack_ns,0.004354
sternway_rdu,max_delays_ns,8.528
sternway_rdu,multicycles,8
sternway_rdu,period_ns,1.176
sternway_rdu,power_mw,287.858
sternway_rdu,setup_slack_ns,0.005293
sternway_rdu,synth_cells,20785
sternway_rdu,throughput_permille,987.25
sternway_rdu,timed_endpoints,72403
sternway_rdu,wire_length_um,471689
