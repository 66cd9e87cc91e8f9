name,figure,value
roi_reducer,bench_frame_cycles,75892
roi_reducer,cell_area_um2,527008
roi_reducer,core_area_um2,3.42336e+06
roi_reducer,die_area_um2,3.44423e+06
roi_reducer,excepted_endpoints,428
roi_reducer,exceptions,14
roi_reducer,hold_slack_ns,0.142063
roi_reducer,max_delays_ns,63.333
roi_reducer,period_ns,13.333
roi_reducer,power_mw,75.3524
roi_reducer,setup_slack_ns,2.30771
roi_reducer,synth_cells,41334
roi_reducer,timed_endpoints,36337
roi_reducer,wire_length_um,2.8793e+06
roi_reducer_eco,bench_frame_cycles,75892
roi_reducer_eco,cell_area_um2,527008
roi_reducer_eco,core_area_um2,3.42336e+06
roi_reducer_eco,die_area_um2,3.44423e+06
roi_reducer_eco,excepted_endpoints,428
roi_reducer_eco,exceptions,14
roi_reducer_eco,hold_slack_ns,0.142063
roi_reducer_eco,max_delays_ns,63.333
roi_reducer_eco,period_ns,13.333
roi_reducer_eco,power_mw,75.3825
roi_reducer_eco,setup_slack_ns,2.30635
roi_reducer_eco,synth_cells,41724
roi_reducer_eco,timed_endpoints,36337
roi_reducer_eco,wire_length_um,2.89616e+06
roi_reducer_g90,bench_frame_cycles,75895
roi_reducer_g90,cell_area_um2,527008
roi_reducer_g90,core_area_um2,3.42336e+06
roi_reducer_g90,die_area_um2,3.44423e+06
roi_reducer_g90,excepted_endpoints,428
roi_reducer_g90,exceptions,14
roi_reducer_g90,hold_slack_ns,0.142063
roi_reducer_g90,max_delays_ns,61.111
roi_reducer_g90,period_ns,11.111
roi_reducer_g90,power_mw,90.2945
roi_reducer_g90,setup_slack_ns,0.085709
roi_reducer_g90,synth_cells,41334
roi_reducer_g90,timed_endpoints,36337
roi_reducer_g90,wire_length_um,2.8793e+06
roi_reducer_g90_eco,bench_frame_cycles,75895
roi_reducer_g90_eco,cell_area_um2,527008
roi_reducer_g90_eco,core_area_um2,3.42336e+06
roi_reducer_g90_eco,die_area_um2,3.44423e+06
roi_reducer_g90_eco,excepted_endpoints,428
roi_reducer_g90_eco,exceptions,14
roi_reducer_g90_eco,hold_slack_ns,0.142063
roi_reducer_g90_eco,max_delays_ns,61.111
roi_reducer_g90_eco,period_ns,11.111
roi_reducer_g90_eco,power_mw,90.3306
roi_reducer_g90_eco,setup_slack_ns,0.084351
roi_reducer_g90_eco,synth_cells,41724
roi_reducer_g90_eco,timed_endpoints,36337
roi_reducer_g90_eco,wire_length_um,2.89616e+06
roi_reducer_m4,bench_frame_cycles,80926
roi_reducer_m4,cell_area_um2,480186
roi_reducer_m4,core_area_um2,2.11487e+06
roi_reducer_m4,die_area_um2,2.13554e+06
roi_reducer_m4,excepted_endpoints,426
roi_reducer_m4,exceptions,14
roi_reducer_m4,hold_slack_ns,0.143307
roi_reducer_m4,max_delays_ns,63.333
roi_reducer_m4,period_ns,13.333
roi_reducer_m4,power_mw,47.7682
roi_reducer_m4,setup_slack_ns,1.41988
roi_reducer_m4,synth_cells,37462
roi_reducer_m4,timed_endpoints,34422
roi_reducer_m4,wire_length_um,2.26177e+06
roi_reducer_m4_eco,bench_frame_cycles,80926
roi_reducer_m4_eco,cell_area_um2,480186
roi_reducer_m4_eco,core_area_um2,2.11487e+06
roi_reducer_m4_eco,die_area_um2,2.13554e+06
roi_reducer_m4_eco,excepted_endpoints,426
roi_reducer_m4_eco,exceptions,14
roi_reducer_m4_eco,hold_slack_ns,0.143242
roi_reducer_m4_eco,max_delays_ns,63.333
roi_reducer_m4_eco,period_ns,13.333
roi_reducer_m4_eco,power_mw,47.81
roi_reducer_m4_eco,setup_slack_ns,1.41989
roi_reducer_m4_eco,synth_cells,37954
roi_reducer_m4_eco,timed_endpoints,34422
roi_reducer_m4_eco,wire_length_um,2.27071e+06
