name,figure,value
roi_reducer,bench_frame_cycles,75892
roi_reducer,cell_area_um2,514791
roi_reducer,core_area_um2,3.42336e+06
roi_reducer,die_area_um2,3.44423e+06
roi_reducer,excepted_endpoints,428
roi_reducer,exceptions,14
roi_reducer,hold_slack_ns,0.020731
roi_reducer,max_delays_ns,63.333
roi_reducer,period_ns,13.333
roi_reducer,power_mw,83.029
roi_reducer,setup_slack_ns,2.38676
roi_reducer,synth_cells,41217
roi_reducer,timed_endpoints,36250
roi_reducer,wire_length_um,2.71786e+06
roi_reducer_eco,bench_frame_cycles,75892
roi_reducer_eco,cell_area_um2,514791
roi_reducer_eco,core_area_um2,3.42336e+06
roi_reducer_eco,die_area_um2,3.44423e+06
roi_reducer_eco,excepted_endpoints,428
roi_reducer_eco,exceptions,14
roi_reducer_eco,hold_slack_ns,0.020147
roi_reducer_eco,max_delays_ns,63.333
roi_reducer_eco,period_ns,13.333
roi_reducer_eco,power_mw,83.071
roi_reducer_eco,setup_slack_ns,2.38591
roi_reducer_eco,synth_cells,41607
roi_reducer_eco,timed_endpoints,36250
roi_reducer_eco,wire_length_um,2.73204e+06
roi_reducer_g90,bench_frame_cycles,75895
roi_reducer_g90,cell_area_um2,514791
roi_reducer_g90,core_area_um2,3.42336e+06
roi_reducer_g90,die_area_um2,3.44423e+06
roi_reducer_g90,excepted_endpoints,428
roi_reducer_g90,exceptions,14
roi_reducer_g90,hold_slack_ns,0.020731
roi_reducer_g90,max_delays_ns,61.111
roi_reducer_g90,period_ns,11.111
roi_reducer_g90,power_mw,99.4242
roi_reducer_g90,setup_slack_ns,0.164765
roi_reducer_g90,synth_cells,41217
roi_reducer_g90,timed_endpoints,36250
roi_reducer_g90,wire_length_um,2.71786e+06
roi_reducer_g90_eco,bench_frame_cycles,75895
roi_reducer_g90_eco,cell_area_um2,514791
roi_reducer_g90_eco,core_area_um2,3.42336e+06
roi_reducer_g90_eco,die_area_um2,3.44423e+06
roi_reducer_g90_eco,excepted_endpoints,428
roi_reducer_g90_eco,exceptions,14
roi_reducer_g90_eco,hold_slack_ns,0.020147
roi_reducer_g90_eco,max_delays_ns,61.111
roi_reducer_g90_eco,period_ns,11.111
roi_reducer_g90_eco,power_mw,99.4744
roi_reducer_g90_eco,setup_slack_ns,0.163912
roi_reducer_g90_eco,synth_cells,41607
roi_reducer_g90_eco,timed_endpoints,36250
roi_reducer_g90_eco,wire_length_um,2.73204e+06
