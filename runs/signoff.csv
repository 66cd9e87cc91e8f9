name,figure,value
roi_reducer,bench_frame_cycles,75892
roi_reducer,cell_area_um2,507935
roi_reducer,core_area_um2,3.42336e+06
roi_reducer,die_area_um2,3.44423e+06
roi_reducer,excepted_endpoints,428
roi_reducer,exceptions,14
roi_reducer,hold_slack_ns,0.077423
roi_reducer,max_delays_ns,63.333
roi_reducer,period_ns,13.333
roi_reducer,power_mw,81.6634
roi_reducer,setup_slack_ns,1.17555
roi_reducer,synth_cells,38573
roi_reducer,timed_endpoints,36250
roi_reducer,wire_length_um,2.63005e+06
roi_reducer_eco,bench_frame_cycles,75892
roi_reducer_eco,cell_area_um2,507935
roi_reducer_eco,core_area_um2,3.42336e+06
roi_reducer_eco,die_area_um2,3.44423e+06
roi_reducer_eco,excepted_endpoints,428
roi_reducer_eco,exceptions,14
roi_reducer_eco,hold_slack_ns,0.078917
roi_reducer_eco,max_delays_ns,63.333
roi_reducer_eco,period_ns,13.333
roi_reducer_eco,power_mw,81.708
roi_reducer_eco,setup_slack_ns,1.17555
roi_reducer_eco,synth_cells,38757
roi_reducer_eco,timed_endpoints,36250
roi_reducer_eco,wire_length_um,2.64353e+06
