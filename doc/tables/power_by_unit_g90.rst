Workload power of run R74 by unit and class, in mW, from sign-off's per-instance power report
(test=workload, tt_025C_1v80). Written by doc/tables/power_by_unit.py; do not edit.

================== ========== ============== ============= ===== ==== ======= =====
unit               clock tree register clock register data logic SRAM leakage total
================== ========== ============== ============= ===== ==== ======= =====
u_sad_array        4.84       6.69           2.31          5.08  0.00 0.00    18.92
u_stitch           1.39       2.01           0.80          1.60  0.00 0.00    5.80 
u_pass_through     0.23       0.52           0.27          2.71  0.00 0.00    3.73 
u_buffer_0         0.30       0.31           0.12          0.69  1.72 0.07    3.22 
u_buffer_1         0.31       0.31           0.12          0.52  1.72 0.07    3.05 
clock trunk        2.36       0.00           0.00          0.00  0.00 0.00    2.36 
u_stream_input     0.22       0.35           0.07          0.15  0.00 0.00    0.80 
u_output_stream    0.07       0.12           0.03          0.48  0.00 0.00    0.71 
other              0.62       0.00           0.00          0.00  0.00 0.00    0.62 
unattributed       0.00       0.18           0.00          0.23  0.00 0.00    0.41 
u_tile_loader      0.12       0.24           0.02          0.03  0.00 0.00    0.41 
u_register_ring    0.08       0.13           0.03          0.14  0.00 0.00    0.38 
u_gain_fitter      0.07       0.10           0.05          0.16  0.00 0.00    0.37 
shared             0.00       0.00           0.00          0.33  0.00 0.00    0.33 
u_sequencer        0.04       0.22           0.00          0.00  0.00 0.00    0.25 
u_core_reset       0.01       0.01           0.00          0.00  0.00 0.00    0.02 
u_ring_reset       0.00       0.00           0.00          0.00  0.00 0.00    0.00 
fill, taps, diodes 0.00       0.00           0.00          -0.00 0.00 0.00    -0.00
total              10.66      11.18          3.82          12.12 3.44 0.14    41.36
================== ========== ============== ============= ===== ==== ======= =====

Clock gates: registers behind each, open fraction over the workload (from the gated clock's activity),
and by pass where the gate probe ran. Power is the gate, its tree and its registers' clock pins, in mW.

===================================================== ========= ===== ========= =========== =====
gate                                                  registers open  tile pass stitch pass power
===================================================== ========= ===== ========= =========== =====
u_stitch.u_clock_gate                                 1103      0.430 0.000     1.000       2.79 
u_sad_array.u_search_gate                             492       0.541 0.956     0.000       2.12 
u_sad_array.u_tap_gate                                496       0.541 0.956     0.000       1.70 
u_stitch.u_configuration_gate                         128       0.570 1.000     0.000       0.53 
u_buffer_1.u_read_stage_gate                          224       0.271 0.478     0.000       0.38 
u_buffer_0.u_read_stage_gate                          224       0.271 0.478     0.000       0.38 
u_sad_array.g_lane[15].u_lane.u_clock_gate            73        0.539 0.953     0.000       0.28 
u_sad_array.g_lane[0].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.27 
u_sad_array.g_lane[12].u_lane.u_clock_gate            73        0.539 0.953     0.000       0.27 
u_sad_array.g_lane[16].u_lane.u_clock_gate            73        0.539 0.953     0.000       0.27 
u_sad_array.g_lane[13].u_lane.u_clock_gate            73        0.539 0.953     0.000       0.27 
u_sad_array.g_lane[14].u_lane.u_clock_gate            73        0.539 0.953     0.000       0.27 
u_sad_array.g_lane[2].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.26 
u_sad_array.g_lane[17].u_lane.u_clock_gate            73        0.539 0.953     0.000       0.26 
u_sad_array.g_lane[1].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.24 
u_sad_array.g_lane[11].u_lane.u_clock_gate            73        0.539 0.953     0.000       0.24 
u_sad_array.g_lane[3].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.24 
u_sad_array.g_lane[10].u_lane.u_clock_gate            73        0.539 0.953     0.000       0.23 
u_sad_array.g_lane[9].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.23 
u_sad_array.g_lane[25].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.22 
u_sad_array.g_lane[4].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.22 
u_sad_array.g_lane[6].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.22 
u_sad_array.g_lane[5].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.22 
u_sad_array.g_lane[8].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.21 
u_sad_array.g_lane[18].u_lane.u_clock_gate            73        0.539 0.953     0.000       0.21 
u_sad_array.g_lane[7].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.21 
u_sad_array.g_lane[24].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.20 
u_sad_array.g_lane[29].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.19 
u_sad_array.g_lane[22].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.19 
u_sad_array.g_lane[23].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.19 
u_sad_array.g_lane[27].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.19 
u_sad_array.g_lane[21].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.19 
u_sad_array.g_lane[28].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.19 
u_sad_array.g_lane[26].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.19 
u_stream_input.u_ref_buffer.u_head_gate               34        0.995 1.000     1.000       0.19 
u_sad_array.g_lane[20].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.19 
u_sad_array.g_lane[19].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.19 
u_stream_input.u_live_buffer.u_head_gate              34        0.729 0.529     1.000       0.15 
u_tile_loader.u_stitch_counter_gate                   43        0.430 0.000     1.000       0.12 
u_gain_fitter.u_pipeline_gate                         674       0.028 0.048     0.000       0.11 
u_stream_input.u_live_buffer.u_skid_gate              34        0.457 0.048     0.999       0.10 
u_stream_input.u_ref_buffer.u_skid_gate               34        0.490 0.107     1.000       0.09 
u_output_stream.u_buffer.u_skid_gate                  34        0.430 0.000     0.999       0.09 
u_output_stream.u_buffer.u_head_gate                  34        0.430 0.000     1.000       0.08 
u_stitch.u_position_gate                              23        0.430 0.000     1.000       0.08 
u_tile_loader.u_port_position_gate                    21        0.430 0.000     1.000       0.06 
u_sequencer.u_buffer_state_gate                       12        0.568 0.996     0.000       0.04 
u_buffer_0.g_window_gate[0].u_capture_gate            32        0.176 0.310     0.000       0.03 
u_buffer_1.g_window_gate[1].u_capture_gate            32        0.176 0.311     0.000       0.03 
u_buffer_0.g_window_gate[2].u_capture_gate            32        0.176 0.310     0.000       0.03 
u_buffer_1.g_window_gate[0].u_capture_gate            32        0.176 0.310     0.000       0.03 
u_buffer_1.g_window_gate[2].u_capture_gate            32        0.176 0.310     0.000       0.03 
u_buffer_0.g_window_gate[1].u_capture_gate            32        0.176 0.311     0.000       0.03 
u_tile_loader.u_reference_gate                        71        0.061 0.107     0.000       0.03 
u_buffer_1.u_tile_capture_gate                        32        0.161 0.285     0.000       0.03 
u_buffer_0.u_tile_capture_gate                        32        0.161 0.285     0.000       0.03 
u_gain_fitter.u_sum_gate                              171       0.027 0.048     0.000       0.03 
u_sad_array.g_lane[18].u_shadow_gate                  16        0.271 0.478     0.000       0.03 
u_sad_array.g_lane[11].u_shadow_gate                  16        0.276 0.487     0.000       0.03 
u_sad_array.g_lane[12].u_shadow_gate                  16        0.282 0.499     0.000       0.03 
u_sad_array.g_lane[17].u_shadow_gate                  16        0.271 0.478     0.000       0.03 
u_sad_array.g_lane[16].u_shadow_gate                  16        0.277 0.490     0.000       0.02 
u_sad_array.g_lane[14].u_shadow_gate                  16        0.282 0.499     0.000       0.02 
u_sad_array.g_lane[15].u_shadow_gate                  16        0.282 0.499     0.000       0.02 
u_sad_array.g_lane[10].u_shadow_gate                  16        0.266 0.469     0.000       0.02 
u_sad_array.g_lane[13].u_shadow_gate                  16        0.282 0.499     0.000       0.02 
u_sad_array.g_lane[8].u_shadow_gate                   16        0.266 0.469     0.000       0.02 
u_register_ring.u_status_requester.u_data_gate        101       0.032 0.143     0.143       0.02 
u_sad_array.g_lane[9].u_shadow_gate                   16        0.266 0.469     0.000       0.02 
u_sad_array.g_lane[7].u_shadow_gate                   16        0.252 0.446     0.000       0.02 
u_sad_array.g_lane[19].u_shadow_gate                  16        0.242 0.428     0.000       0.02 
u_sad_array.g_lane[4].u_shadow_gate                   16        0.235 0.416     0.000       0.02 
u_sad_array.g_lane[6].u_shadow_gate                   16        0.235 0.416     0.000       0.02 
u_sad_array.g_lane[5].u_shadow_gate                   16        0.235 0.416     0.000       0.02 
u_register_ring.u_status_sender.u_hold_gate           99        0.032 0.032     0.032       0.02 
u_sad_array.g_lane[20].u_shadow_gate                  16        0.230 0.407     0.000       0.02 
u_sad_array.g_lane[22].u_shadow_gate                  16        0.217 0.383     0.000       0.02 
u_sad_array.g_lane[23].u_shadow_gate                  16        0.217 0.383     0.000       0.02 
u_sad_array.g_lane[3].u_shadow_gate                   16        0.215 0.380     0.000       0.02 
u_sad_array.g_lane[21].u_shadow_gate                  16        0.217 0.383     0.000       0.02 
u_tile_loader.u_live_gate                             56        0.027 0.048     0.000       0.02 
u_sad_array.g_lane[24].u_shadow_gate                  16        0.198 0.351     0.000       0.02 
u_sad_array.g_lane[29].u_shadow_gate                  16        0.126 0.223     0.000       0.02 
u_sad_array.g_lane[2].u_shadow_gate                   16        0.192 0.339     0.000       0.02 
u_sad_array.g_lane[26].u_shadow_gate                  16        0.178 0.315     0.000       0.02 
u_sad_array.g_lane[25].u_shadow_gate                  16        0.178 0.315     0.000       0.02 
u_sad_array.g_lane[27].u_shadow_gate                  16        0.178 0.315     0.000       0.02 
u_sad_array.g_lane[0].u_shadow_gate                   16        0.168 0.297     0.000       0.02 
u_sad_array.g_lane[1].u_shadow_gate                   16        0.168 0.297     0.000       0.02 
u_sad_array.g_lane[28].u_shadow_gate                  16        0.153 0.270     0.000       0.01 
u_gain_fitter.u_solver.u_clock_gate                   359       0.003 0.004     0.000       0.01 
u_sad_array.u_median.u_store_gate                     176       0.004 0.006     0.000       0.01 
u_tile_loader.u_tile_left_gate                        14        0.027 0.048     0.000       0.00 
u_buffer_0.g_window_gate[1].u_window_gate             1         0.176 0.311     0.000       0.00 
u_buffer_1.g_window_gate[1].u_window_gate             1         0.176 0.311     0.000       0.00 
u_buffer_1.g_window_gate[0].u_window_gate             1         0.176 0.310     0.000       0.00 
u_buffer_0.u_tile_gate                                1         0.161 0.285     0.000       0.00 
u_buffer_0.g_window_gate[2].u_window_gate             1         0.176 0.310     0.000       0.00 
u_buffer_0.g_window_gate[0].u_window_gate             1         0.176 0.310     0.000       0.00 
u_buffer_1.u_tile_gate                                1         0.161 0.285     0.000       0.00 
u_buffer_1.g_window_gate[2].u_window_gate             1         0.176 0.310     0.000       0.00 
u_register_ring.u_node.u_command_gate                 44        0.012 0.052     0.051       0.00 
u_register_ring.u_configuration_requester.u_data_gate 99        0.000 0.000     0.000       0.00 
u_sequencer.u_status_gate                             59        0.000 0.000     0.000       0.00 
u_sequencer.u_vector_gate                             30        0.000 0.000     0.000       0.00 
u_sequencer.u_median_gate                             21        0.001 0.000     0.000       0.00 
u_sequencer.u_counter_gate                            32        0.000 0.000     0.000       0.00 
u_gain_fitter.u_previous_gate                         35        0.000 0.000     0.000       0.00 
u_tile_loader.u_error_gate                            8         0.000 0.000     0.000       0.00 
u_register_ring.u_node.u_high_word_gate               11        0.012 0.052     0.051       0.00 
u_register_ring.u_registers.u_configuration_gate      100       0.000 0.000     0.000       0.00 
u_register_ring.u_configuration_sender.u_hold_gate    99        0.000 0.000     0.000       0.00 
===================================================== ========= ===== ========= =========== =====

Registers and macros on ungated clock branches: 415 of 8578.

Registers on ungated clock branches by unit: their clock pins, their share of the tree above the gates
(which also feeds the gates and macros of the unit), in mW, and their outputs' transitions a cycle.

=============== ========= ========== ================ ==================
unit            registers clock pins tree above gates output transitions
=============== ========= ========== ================ ==================
other           44        0.18       1.17             0.001             
u_pass_through  144       0.52       0.58             0.250             
u_sad_array     64        0.24       0.37             0.000             
u_sequencer     44        0.19       0.30             0.000             
u_tile_loader   23        0.10       0.23             0.000             
u_register_ring 73        0.10       0.16             0.041             
u_buffer_1      4         0.02       0.22             0.100             
u_buffer_0      4         0.02       0.17             0.100             
u_stream_input  6         0.03       0.09             0.000             
u_core_reset    2         0.01       0.10             0.000             
u_output_stream 3         0.01       0.07             0.000             
u_gain_fitter   2         0.01       0.06             0.000             
u_stitch        0         0.00       0.02             -                 
u_ring_reset    2         0.00       0.00             0.000             
=============== ========= ========== ================ ==================
