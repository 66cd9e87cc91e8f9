name,figure,value
roi_reducer,bench_frame_cycles,75892
roi_reducer,cell_area_um2,501870
roi_reducer,core_area_um2,3.42336e+06
roi_reducer,die_area_um2,3.44423e+06
roi_reducer,excepted_endpoints,428
roi_reducer,exceptions,14
roi_reducer,hold_slack_ns,0.065064
roi_reducer,max_delays_ns,63.333
roi_reducer,period_ns,13.333
roi_reducer,power_mw,82.2061
roi_reducer,setup_slack_ns,1.46561
roi_reducer,synth_cells,38664
roi_reducer,timed_endpoints,36238
roi_reducer,wire_length_um,2.84872e+06
