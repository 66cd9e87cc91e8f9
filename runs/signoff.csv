name,figure,value
roi_reducer,bench_frame_cycles,75892
roi_reducer,cell_area_um2,520485
roi_reducer,core_area_um2,3.42336e+06
roi_reducer,die_area_um2,3.44423e+06
roi_reducer,excepted_endpoints,428
roi_reducer,exceptions,14
roi_reducer,hold_slack_ns,0.092224
roi_reducer,max_delays_ns,63.333
roi_reducer,period_ns,13.333
roi_reducer,power_mw,74.1756
roi_reducer,setup_slack_ns,3.12694
roi_reducer,synth_cells,41884
roi_reducer,timed_endpoints,36327
roi_reducer,wire_length_um,2.76367e+06
roi_reducer_eco,bench_frame_cycles,75892
roi_reducer_eco,cell_area_um2,520485
roi_reducer_eco,core_area_um2,3.42336e+06
roi_reducer_eco,die_area_um2,3.44423e+06
roi_reducer_eco,excepted_endpoints,428
roi_reducer_eco,exceptions,14
roi_reducer_eco,hold_slack_ns,0.091187
roi_reducer_eco,max_delays_ns,63.333
roi_reducer_eco,period_ns,13.333
roi_reducer_eco,power_mw,74.2061
roi_reducer_eco,setup_slack_ns,3.02814
roi_reducer_eco,synth_cells,41629
roi_reducer_eco,timed_endpoints,36327
roi_reducer_eco,wire_length_um,2.78082e+06
roi_reducer_g90,bench_frame_cycles,75895
roi_reducer_g90,cell_area_um2,520485
roi_reducer_g90,core_area_um2,3.42336e+06
roi_reducer_g90,die_area_um2,3.44423e+06
roi_reducer_g90,excepted_endpoints,428
roi_reducer_g90,exceptions,14
roi_reducer_g90,hold_slack_ns,0.092224
roi_reducer_g90,max_delays_ns,61.111
roi_reducer_g90,period_ns,11.111
roi_reducer_g90,power_mw,88.879
roi_reducer_g90,setup_slack_ns,0.904942
roi_reducer_g90,synth_cells,41884
roi_reducer_g90,timed_endpoints,36327
roi_reducer_g90,wire_length_um,2.76367e+06
roi_reducer_g90_eco,bench_frame_cycles,75895
roi_reducer_g90_eco,cell_area_um2,520485
roi_reducer_g90_eco,core_area_um2,3.42336e+06
roi_reducer_g90_eco,die_area_um2,3.44423e+06
roi_reducer_g90_eco,excepted_endpoints,428
roi_reducer_g90_eco,exceptions,14
roi_reducer_g90_eco,hold_slack_ns,0.091187
roi_reducer_g90_eco,max_delays_ns,61.111
roi_reducer_g90_eco,period_ns,11.111
roi_reducer_g90_eco,power_mw,88.9155
roi_reducer_g90_eco,setup_slack_ns,0.806136
roi_reducer_g90_eco,synth_cells,41629
roi_reducer_g90_eco,timed_endpoints,36327
roi_reducer_g90_eco,wire_length_um,2.78082e+06
