Workload power of run R91 by unit and class, in mW, from sign-off's per-instance power report
(test=workload, tt_025C_1v80). Written by doc/tables/power_by_unit.py; do not edit.

================== ========== ============== ============= ===== ==== ======= =====
unit               clock tree register clock register data logic SRAM leakage total
================== ========== ============== ============= ===== ==== ======= =====
u_sad_array        4.90       6.69           2.34          5.69  0.00 0.00    19.62
u_stitch           1.34       2.01           0.75          1.57  0.00 0.00    5.67 
u_pass_through     0.23       0.52           0.28          2.83  0.00 0.00    3.87 
u_buffer_0         0.24       0.31           0.13          0.70  1.72 0.07    3.18 
u_buffer_1         0.30       0.31           0.12          0.54  1.72 0.07    3.07 
clock trunk        2.63       0.00           0.00          0.00  0.00 0.00    2.63 
u_stream_input     0.22       0.35           0.07          0.15  0.00 0.00    0.79 
u_output_stream    0.08       0.12           0.03          0.53  0.00 0.00    0.75 
other              0.53       0.00           0.00          0.00  0.00 0.00    0.53 
unattributed       0.00       0.18           0.00          0.32  0.00 0.00    0.50 
u_tile_loader      0.11       0.25           0.02          0.03  0.00 0.00    0.40 
u_gain_fitter      0.06       0.10           0.05          0.16  0.00 0.00    0.36 
u_register_ring    0.06       0.13           0.03          0.13  0.00 0.00    0.34 
shared             0.00       0.00           0.00          0.30  0.00 0.00    0.30 
u_sequencer        0.04       0.22           0.00          0.00  0.00 0.00    0.26 
u_core_reset       0.00       0.01           0.00          0.00  0.00 0.00    0.01 
u_ring_reset       0.00       0.00           0.00          0.00  0.00 0.00    0.00 
fill, taps, diodes 0.00       0.00           0.00          -0.00 0.00 0.00    -0.00
total              10.75      11.19          3.83          12.94 3.44 0.14    42.29
================== ========== ============== ============= ===== ==== ======= =====

Clock gates: registers behind each, open fraction over the workload (from the gated clock's activity),
and by pass where the gate probe ran. Power is the gate, its tree and its registers' clock pins, in mW.

===================================================== ========= ===== ========= =========== =====
gate                                                  registers open  tile pass stitch pass power
===================================================== ========= ===== ========= =========== =====
u_stitch.u_clock_gate                                 1103      0.430 0.000     1.000       2.76 
u_sad_array.u_search_gate                             492       0.541 0.956     0.000       2.24 
u_sad_array.u_tap_gate                                496       0.541 0.956     0.000       1.58 
u_stitch.u_configuration_gate                         128       0.570 1.000     0.000       0.51 
u_buffer_0.u_read_stage_gate                          224       0.271 0.478     0.000       0.38 
u_buffer_1.u_read_stage_gate                          224       0.271 0.478     0.000       0.37 
u_sad_array.g_lane[8].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.28 
u_sad_array.g_lane[10].u_lane.u_clock_gate            73        0.539 0.953     0.000       0.27 
u_sad_array.g_lane[9].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.26 
u_sad_array.g_lane[11].u_lane.u_clock_gate            73        0.539 0.953     0.000       0.25 
u_sad_array.g_lane[12].u_lane.u_clock_gate            73        0.539 0.953     0.000       0.25 
u_sad_array.g_lane[24].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.25 
u_sad_array.g_lane[13].u_lane.u_clock_gate            73        0.539 0.953     0.000       0.25 
u_sad_array.g_lane[25].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.25 
u_sad_array.g_lane[27].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.25 
u_sad_array.g_lane[14].u_lane.u_clock_gate            73        0.539 0.953     0.000       0.24 
u_sad_array.g_lane[29].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.24 
u_sad_array.g_lane[26].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.24 
u_sad_array.g_lane[15].u_lane.u_clock_gate            73        0.539 0.953     0.000       0.23 
u_sad_array.g_lane[23].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.22 
u_sad_array.g_lane[16].u_lane.u_clock_gate            73        0.539 0.953     0.000       0.22 
u_sad_array.g_lane[6].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.22 
u_sad_array.g_lane[5].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.22 
u_sad_array.g_lane[22].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.22 
u_sad_array.g_lane[18].u_lane.u_clock_gate            73        0.539 0.953     0.000       0.21 
u_sad_array.g_lane[0].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.21 
u_sad_array.g_lane[4].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.21 
u_sad_array.g_lane[3].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.21 
u_sad_array.g_lane[20].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.21 
u_sad_array.g_lane[1].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.21 
u_sad_array.g_lane[7].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.21 
u_sad_array.g_lane[17].u_lane.u_clock_gate            73        0.539 0.953     0.000       0.21 
u_sad_array.g_lane[2].u_lane.u_clock_gate             73        0.539 0.953     0.000       0.21 
u_sad_array.g_lane[21].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.21 
u_sad_array.g_lane[19].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.20 
u_sad_array.g_lane[28].u_lane.u_clock_gate            73        0.485 0.858     0.000       0.20 
u_stream_input.u_ref_buffer.u_head_gate               34        0.995 1.000     1.000       0.19 
u_stream_input.u_live_buffer.u_head_gate              34        0.729 0.529     1.000       0.16 
u_tile_loader.u_stitch_counter_gate                   43        0.430 0.000     1.000       0.12 
u_gain_fitter.u_pipeline_gate                         674       0.028 0.048     0.000       0.11 
u_stream_input.u_ref_buffer.u_skid_gate               34        0.490 0.107     0.999       0.10 
u_stream_input.u_live_buffer.u_skid_gate              34        0.457 0.048     0.999       0.09 
u_output_stream.u_buffer.u_skid_gate                  34        0.430 0.000     0.999       0.09 
u_output_stream.u_buffer.u_head_gate                  34        0.430 0.000     1.000       0.08 
u_stitch.u_position_gate                              23        0.430 0.000     1.000       0.08 
u_tile_loader.u_port_position_gate                    21        0.430 0.000     1.000       0.06 
u_sequencer.u_buffer_state_gate                       12        0.568 0.996     0.000       0.05 
u_buffer_0.g_window_gate[2].u_capture_gate            32        0.176 0.310     0.000       0.04 
u_buffer_0.g_window_gate[0].u_capture_gate            32        0.176 0.310     0.000       0.04 
u_buffer_1.g_window_gate[2].u_capture_gate            32        0.176 0.310     0.000       0.03 
u_buffer_0.g_window_gate[1].u_capture_gate            32        0.176 0.311     0.000       0.03 
u_buffer_1.g_window_gate[1].u_capture_gate            32        0.176 0.311     0.000       0.03 
u_buffer_1.g_window_gate[0].u_capture_gate            32        0.176 0.310     0.000       0.03 
u_buffer_1.u_tile_capture_gate                        32        0.161 0.285     0.000       0.03 
u_buffer_0.u_tile_capture_gate                        32        0.161 0.285     0.000       0.03 
u_tile_loader.u_reference_gate                        71        0.061 0.107     0.000       0.03 
u_gain_fitter.u_sum_gate                              171       0.027 0.048     0.000       0.03 
u_sad_array.g_lane[13].u_shadow_gate                  16        0.282 0.499     0.000       0.03 
u_sad_array.g_lane[14].u_shadow_gate                  16        0.282 0.499     0.000       0.03 
u_sad_array.g_lane[15].u_shadow_gate                  16        0.282 0.499     0.000       0.03 
u_sad_array.g_lane[11].u_shadow_gate                  16        0.276 0.487     0.000       0.03 
u_sad_array.g_lane[12].u_shadow_gate                  16        0.282 0.499     0.000       0.03 
u_sad_array.g_lane[18].u_shadow_gate                  16        0.271 0.478     0.000       0.03 
u_sad_array.g_lane[16].u_shadow_gate                  16        0.277 0.490     0.000       0.03 
u_sad_array.g_lane[17].u_shadow_gate                  16        0.271 0.478     0.000       0.02 
u_sad_array.g_lane[9].u_shadow_gate                   16        0.266 0.469     0.000       0.02 
u_sad_array.g_lane[10].u_shadow_gate                  16        0.266 0.469     0.000       0.02 
u_sad_array.g_lane[8].u_shadow_gate                   16        0.266 0.469     0.000       0.02 
u_sad_array.g_lane[19].u_shadow_gate                  16        0.242 0.428     0.000       0.02 
u_register_ring.u_status_requester.u_data_gate        100       0.032 0.143     0.143       0.02 
u_sad_array.g_lane[20].u_shadow_gate                  16        0.230 0.407     0.000       0.02 
u_sad_array.g_lane[7].u_shadow_gate                   16        0.252 0.446     0.000       0.02 
u_sad_array.g_lane[5].u_shadow_gate                   16        0.235 0.416     0.000       0.02 
u_sad_array.g_lane[4].u_shadow_gate                   16        0.235 0.416     0.000       0.02 
u_sad_array.g_lane[6].u_shadow_gate                   16        0.235 0.416     0.000       0.02 
u_sad_array.g_lane[21].u_shadow_gate                  16        0.217 0.383     0.000       0.02 
u_sad_array.g_lane[22].u_shadow_gate                  16        0.217 0.383     0.000       0.02 
u_sad_array.g_lane[23].u_shadow_gate                  16        0.217 0.383     0.000       0.02 
u_register_ring.u_status_sender.u_hold_gate           99        0.032 0.032     0.032       0.02 
u_sad_array.g_lane[3].u_shadow_gate                   16        0.215 0.380     0.000       0.02 
u_sad_array.g_lane[24].u_shadow_gate                  16        0.198 0.351     0.000       0.02 
u_sad_array.g_lane[2].u_shadow_gate                   16        0.192 0.339     0.000       0.02 
u_sad_array.g_lane[26].u_shadow_gate                  16        0.178 0.315     0.000       0.02 
u_sad_array.g_lane[27].u_shadow_gate                  16        0.178 0.315     0.000       0.02 
u_sad_array.g_lane[25].u_shadow_gate                  16        0.178 0.315     0.000       0.02 
u_sad_array.g_lane[0].u_shadow_gate                   16        0.168 0.297     0.000       0.02 
u_sad_array.g_lane[1].u_shadow_gate                   16        0.168 0.297     0.000       0.02 
u_tile_loader.u_live_gate                             56        0.027 0.048     0.000       0.02 
u_sad_array.g_lane[28].u_shadow_gate                  16        0.153 0.270     0.000       0.01 
u_sad_array.g_lane[29].u_shadow_gate                  16        0.126 0.223     0.000       0.01 
u_gain_fitter.u_solver.u_clock_gate                   359       0.003 0.004     0.000       0.01 
u_sad_array.u_median.u_store_gate                     176       0.004 0.006     0.000       0.01 
u_tile_loader.u_tile_left_gate                        14        0.027 0.048     0.000       0.00 
u_buffer_1.u_tile_gate                                1         0.161 0.285     0.000       0.00 
u_buffer_0.g_window_gate[1].u_window_gate             1         0.176 0.311     0.000       0.00 
u_buffer_0.g_window_gate[2].u_window_gate             1         0.176 0.310     0.000       0.00 
u_buffer_0.u_tile_gate                                1         0.161 0.285     0.000       0.00 
u_buffer_1.g_window_gate[0].u_window_gate             1         0.176 0.310     0.000       0.00 
u_buffer_0.g_window_gate[0].u_window_gate             1         0.176 0.310     0.000       0.00 
u_buffer_1.g_window_gate[1].u_window_gate             1         0.176 0.311     0.000       0.00 
u_buffer_1.g_window_gate[2].u_window_gate             1         0.176 0.310     0.000       0.00 
u_register_ring.u_node.u_command_gate                 44        0.012 0.052     0.051       0.00 
u_register_ring.u_configuration_requester.u_data_gate 99        0.000 0.000     0.000       0.00 
u_sequencer.u_status_gate                             59        0.000 0.000     0.000       0.00 
u_gain_fitter.u_previous_gate                         35        0.000 0.000     0.000       0.00 
u_sequencer.u_counter_gate                            32        0.000 0.000     0.000       0.00 
u_sequencer.u_vector_gate                             30        0.000 0.000     0.000       0.00 
u_sequencer.u_median_gate                             21        0.001 0.000     0.000       0.00 
u_tile_loader.u_error_gate                            8         0.000 0.000     0.000       0.00 
u_register_ring.u_node.u_high_word_gate               11        0.012 0.052     0.051       0.00 
u_register_ring.u_configuration_sender.u_hold_gate    100       0.000 0.000     0.000       0.00 
u_register_ring.u_registers.u_configuration_gate      100       0.000 0.000     0.000       0.00 
===================================================== ========= ===== ========= =========== =====

Registers and macros on ungated clock branches: 417 of 8580.

Registers on ungated clock branches by unit: their clock pins, their share of the tree above the gates
(which also feeds the gates and macros of the unit), in mW, and their outputs' transitions a cycle.

=============== ========= ========== ================ ==================
unit            registers clock pins tree above gates output transitions
=============== ========= ========== ================ ==================
other           44        0.18       1.10             0.001             
u_pass_through  144       0.52       0.70             0.250             
u_sad_array     64        0.24       0.39             0.000             
u_sequencer     44        0.19       0.30             0.000             
u_tile_loader   25        0.11       0.25             0.000             
u_register_ring 73        0.10       0.18             0.041             
u_buffer_1      4         0.02       0.24             0.100             
u_buffer_0      4         0.02       0.13             0.100             
u_stream_input  6         0.03       0.09             0.000             
u_output_stream 3         0.01       0.08             0.000             
u_core_reset    2         0.01       0.06             0.000             
u_gain_fitter   2         0.01       0.04             0.000             
u_stitch        0         0.00       0.03             -                 
u_ring_reset    2         0.00       0.01             0.000             
=============== ========= ========== ================ ==================
