Workload power of run R40 by unit and class, in mW, from sign-off's per-instance power report
(test=workload, tt_025C_1v80). Written by doc/tables/power_by_unit.py; do not edit.

================== ========== ============== ============= ===== ==== ======= =====
unit               clock tree register clock register data logic SRAM leakage total
================== ========== ============== ============= ===== ==== ======= =====
u_sad_array        4.89       7.55           2.33          5.05  0.00 0.00    19.82
u_stitch           1.07       2.26           0.73          1.59  0.00 0.00    5.65 
clock trunk        5.51       0.00           0.00          0.00  0.00 0.00    5.51 
u_buffer_0         0.33       0.36           0.16          0.75  2.72 0.07    4.39 
u_buffer_1         0.31       0.36           0.15          0.68  2.72 0.07    4.29 
u_pass_through     0.22       0.51           0.30          2.59  0.00 0.00    3.62 
u_register_ring    0.15       1.12           0.03          0.14  0.00 0.00    1.44 
unattributed       0.00       0.18           0.00          1.18  0.00 0.00    1.36 
u_tile_loader      0.07       0.95           0.07          0.15  0.00 0.00    1.23 
u_output_stream    0.10       0.26           0.03          0.51  0.00 0.00    0.90 
u_gain_fitter      0.05       0.60           0.05          0.18  0.00 0.00    0.88 
u_sequencer        0.03       0.82           0.00          0.00  0.00 0.00    0.85 
u_stream_input     0.04       0.51           0.08          0.13  0.00 0.00    0.76 
shared             0.00       0.00           0.00          0.46  0.00 0.00    0.46 
other              0.26       0.00           0.00          0.00  0.00 0.00    0.26 
u_core_reset       0.00       0.01           0.00          0.00  0.00 0.00    0.01 
u_ring_reset       0.00       0.00           0.00          0.00  0.00 0.00    0.00 
fill, taps, diodes 0.00       0.00           0.00          -0.00 0.00 0.00    -0.00
total              13.03      15.48          3.93          13.39 5.44 0.14    51.42
================== ========== ============== ============= ===== ==== ======= =====

Clock gates: registers behind each, open fraction over the workload (from the gated clock's activity),
and by pass where the gate probe ran. Power is the gate, its tree and its registers' clock pins, in mW.

========================================== ========= ===== ========= =========== =====
gate                                       registers open  tile pass stitch pass power
========================================== ========= ===== ========= =========== =====
u_stitch.u_clock_gate                      1103      0.430 0.000     1.000       2.78 
u_sad_array.u_tap_gate                     496       0.541 0.956     0.000       1.70 
u_buffer_0.u_read_stage_gate               224       0.271 0.478     0.000       0.38 
u_buffer_1.u_read_stage_gate               224       0.271 0.478     0.000       0.38 
u_sad_array.g_lane[0].u_lane.u_clock_gate  73        0.539 0.953     0.000       0.27 
u_sad_array.g_lane[15].u_lane.u_clock_gate 73        0.539 0.953     0.000       0.27 
u_sad_array.g_lane[16].u_lane.u_clock_gate 73        0.539 0.953     0.000       0.27 
u_sad_array.g_lane[2].u_lane.u_clock_gate  73        0.539 0.953     0.000       0.26 
u_sad_array.g_lane[13].u_lane.u_clock_gate 73        0.539 0.953     0.000       0.26 
u_sad_array.g_lane[17].u_lane.u_clock_gate 73        0.539 0.953     0.000       0.25 
u_sad_array.g_lane[12].u_lane.u_clock_gate 73        0.539 0.953     0.000       0.25 
u_sad_array.g_lane[14].u_lane.u_clock_gate 73        0.539 0.953     0.000       0.25 
u_sad_array.g_lane[1].u_lane.u_clock_gate  73        0.539 0.953     0.000       0.24 
u_sad_array.g_lane[11].u_lane.u_clock_gate 73        0.539 0.953     0.000       0.24 
u_sad_array.g_lane[10].u_lane.u_clock_gate 73        0.539 0.953     0.000       0.24 
u_sad_array.g_lane[3].u_lane.u_clock_gate  73        0.539 0.953     0.000       0.23 
u_sad_array.g_lane[18].u_lane.u_clock_gate 73        0.539 0.953     0.000       0.23 
u_sad_array.g_lane[4].u_lane.u_clock_gate  73        0.539 0.953     0.000       0.23 
u_sad_array.g_lane[25].u_lane.u_clock_gate 73        0.485 0.858     0.000       0.22 
u_sad_array.g_lane[9].u_lane.u_clock_gate  73        0.539 0.953     0.000       0.22 
u_sad_array.g_lane[6].u_lane.u_clock_gate  73        0.539 0.953     0.000       0.22 
u_sad_array.g_lane[5].u_lane.u_clock_gate  73        0.539 0.953     0.000       0.22 
u_sad_array.g_lane[23].u_lane.u_clock_gate 73        0.485 0.858     0.000       0.22 
u_sad_array.g_lane[7].u_lane.u_clock_gate  73        0.539 0.953     0.000       0.22 
u_sad_array.g_lane[8].u_lane.u_clock_gate  73        0.539 0.953     0.000       0.22 
u_sad_array.g_lane[29].u_lane.u_clock_gate 73        0.485 0.858     0.000       0.21 
u_sad_array.g_lane[24].u_lane.u_clock_gate 73        0.485 0.858     0.000       0.21 
u_sad_array.g_lane[22].u_lane.u_clock_gate 73        0.485 0.858     0.000       0.20 
u_sad_array.g_lane[26].u_lane.u_clock_gate 73        0.485 0.858     0.000       0.20 
u_sad_array.g_lane[27].u_lane.u_clock_gate 73        0.485 0.858     0.000       0.20 
u_sad_array.g_lane[28].u_lane.u_clock_gate 73        0.485 0.858     0.000       0.20 
u_sad_array.g_lane[21].u_lane.u_clock_gate 73        0.485 0.858     0.000       0.19 
u_sad_array.g_lane[19].u_lane.u_clock_gate 73        0.485 0.858     0.000       0.19 
u_sad_array.g_lane[20].u_lane.u_clock_gate 73        0.485 0.858     0.000       0.19 
u_gain_fitter.u_pipeline_gate              588       0.028 0.048     0.000       0.10 
u_buffer_1.u_tile_gate                     33        0.296 0.523     0.000       0.07 
u_buffer_0.u_tile_gate                     33        0.296 0.523     0.000       0.07 
u_buffer_1.u_window_gate_0                 33        0.265 0.468     0.000       0.06 
u_buffer_0.u_window_gate_0                 33        0.265 0.468     0.000       0.06 
u_buffer_0.u_window_gate_1                 33        0.265 0.469     0.000       0.06 
u_buffer_1.u_window_gate_1                 33        0.265 0.469     0.000       0.06 
u_buffer_0.u_window_gate_2                 33        0.264 0.467     0.000       0.06 
u_buffer_1.u_window_gate_2                 33        0.264 0.467     0.000       0.06 
u_sad_array.g_lane[12].u_shadow_gate       16        0.282 0.499     0.000       0.03 
u_sad_array.g_lane[11].u_shadow_gate       16        0.276 0.487     0.000       0.03 
u_gain_fitter.u_sum_gate                   171       0.027 0.048     0.000       0.03 
u_sad_array.g_lane[17].u_shadow_gate       16        0.271 0.478     0.000       0.03 
u_sad_array.g_lane[8].u_shadow_gate        16        0.266 0.469     0.000       0.03 
u_sad_array.g_lane[10].u_shadow_gate       16        0.266 0.469     0.000       0.03 
u_sad_array.g_lane[14].u_shadow_gate       16        0.282 0.499     0.000       0.03 
u_sad_array.g_lane[13].u_shadow_gate       16        0.282 0.499     0.000       0.03 
u_sad_array.g_lane[15].u_shadow_gate       16        0.282 0.499     0.000       0.03 
u_sad_array.g_lane[16].u_shadow_gate       16        0.277 0.490     0.000       0.03 
u_sad_array.g_lane[18].u_shadow_gate       16        0.271 0.478     0.000       0.03 
u_sad_array.g_lane[9].u_shadow_gate        16        0.266 0.469     0.000       0.02 
u_sad_array.g_lane[4].u_shadow_gate        16        0.235 0.416     0.000       0.02 
u_sad_array.g_lane[5].u_shadow_gate        16        0.235 0.416     0.000       0.02 
u_sad_array.g_lane[7].u_shadow_gate        16        0.252 0.446     0.000       0.02 
u_sad_array.g_lane[3].u_shadow_gate        16        0.215 0.380     0.000       0.02 
u_sad_array.g_lane[19].u_shadow_gate       16        0.242 0.428     0.000       0.02 
u_sad_array.g_lane[6].u_shadow_gate        16        0.235 0.416     0.000       0.02 
u_sad_array.g_lane[20].u_shadow_gate       16        0.230 0.407     0.000       0.02 
u_sad_array.g_lane[23].u_shadow_gate       16        0.217 0.383     0.000       0.02 
u_sad_array.g_lane[22].u_shadow_gate       16        0.217 0.383     0.000       0.02 
u_sad_array.g_lane[21].u_shadow_gate       16        0.217 0.383     0.000       0.02 
u_sad_array.g_lane[25].u_shadow_gate       16        0.178 0.315     0.000       0.02 
u_sad_array.g_lane[24].u_shadow_gate       16        0.198 0.351     0.000       0.02 
u_sad_array.g_lane[2].u_shadow_gate        16        0.192 0.339     0.000       0.02 
u_sad_array.g_lane[1].u_shadow_gate        16        0.168 0.297     0.000       0.02 
u_sad_array.g_lane[0].u_shadow_gate        16        0.168 0.297     0.000       0.02 
u_sad_array.g_lane[26].u_shadow_gate       16        0.178 0.315     0.000       0.02 
u_sad_array.g_lane[27].u_shadow_gate       16        0.178 0.315     0.000       0.02 
u_sad_array.g_lane[28].u_shadow_gate       16        0.153 0.270     0.000       0.02 
u_sad_array.g_lane[29].u_shadow_gate       16        0.126 0.223     0.000       0.01 
u_gain_fitter.u_solver.u_clock_gate        359       0.003 0.004     0.000       0.01 
u_sad_array.u_median.u_store_gate          176       0.004 0.006     0.000       0.01 
========================================== ========= ===== ========= =========== =====

Registers and macros on ungated clock branches: 2302 of 8577.

Registers on ungated clock branches by unit: their clock pins, their share of the tree above the gates
(which also feeds the gates and macros of the unit), in mW, and their outputs' transitions a cycle.

=============== ========= ========== ================ ==================
unit            registers clock pins tree above gates output transitions
=============== ========= ========== ================ ==================
u_sad_array     556       2.13       2.58             0.018             
u_register_ring 622       1.12       0.82             0.005             
u_tile_loader   236       0.95       0.81             0.033             
u_sequencer     198       0.82       0.60             0.000             
u_stitch        150       0.55       0.50             0.003             
u_pass_through  144       0.51       0.47             0.250             
u_gain_fitter   123       0.52       0.40             0.001             
u_stream_input  142       0.51       0.41             0.048             
other           48        0.19       0.55             0.001             
u_output_stream 71        0.26       0.28             0.045             
u_buffer_0      4         0.02       0.07             0.100             
u_buffer_1      4         0.02       0.06             0.100             
u_core_reset    2         0.01       0.03             0.000             
u_ring_reset    2         0.00       0.00             0.000             
=============== ========= ========== ================ ==================
