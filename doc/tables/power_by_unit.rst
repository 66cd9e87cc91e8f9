Workload power of run R92 by unit and class, in mW, from sign-off's per-instance power report
(test=workload, tt_025C_1v80). Written by doc/tables/power_by_unit.py; do not edit.

================== ========== ============== ============= ===== ==== ======= =====
unit               clock tree register clock register data logic SRAM leakage total
================== ========== ============== ============= ===== ==== ======= =====
u_sad_array        4.08       5.58           1.95          4.75  0.00 0.00    16.36
u_stitch           1.12       1.68           0.63          1.31  0.00 0.00    4.73 
u_pass_through     0.19       0.43           0.24          2.36  0.00 0.00    3.22 
u_buffer_0         0.20       0.26           0.11          0.58  1.44 0.07    2.66 
u_buffer_1         0.25       0.26           0.10          0.45  1.44 0.07    2.57 
clock trunk        2.20       0.00           0.00          0.00  0.00 0.00    2.20 
u_stream_input     0.19       0.29           0.06          0.12  0.00 0.00    0.66 
u_output_stream    0.06       0.10           0.02          0.44  0.00 0.00    0.63 
other              0.44       0.00           0.00          0.00  0.00 0.00    0.44 
unattributed       0.00       0.15           0.00          0.27  0.00 0.00    0.42 
u_tile_loader      0.09       0.21           0.01          0.03  0.00 0.00    0.34 
u_register_ring    0.06       0.12           0.03          0.12  0.00 0.00    0.33 
u_gain_fitter      0.05       0.08           0.04          0.13  0.00 0.00    0.30 
shared             0.00       0.00           0.00          0.25  0.00 0.00    0.25 
u_sequencer        0.03       0.18           0.00          0.00  0.00 0.00    0.21 
u_core_reset       0.00       0.01           0.00          0.00  0.00 0.00    0.01 
u_ring_reset       0.00       0.00           0.00          0.00  0.00 0.00    0.00 
fill, taps, diodes 0.00       0.00           0.00          -0.00 0.00 0.00    -0.00
total              8.98       9.35           3.20          10.81 2.87 0.14    35.35
================== ========== ============== ============= ===== ==== ======= =====

Clock gates: registers behind each, open fraction over the workload (from the gated clock's activity),
and by pass where the gate probe ran. Power is the gate, its tree and its registers' clock pins, in mW.

===================================================== ========= ===== ========= =========== =====
gate                                                  registers open  tile pass stitch pass power
===================================================== ========= ===== ========= =========== =====
u_stitch.u_clock_gate                                 1103      0.431 not run   not run     2.30 
u_sad_array.u_search_gate                             492       0.541 not run   not run     1.87 
u_sad_array.u_tap_gate                                496       0.541 not run   not run     1.32 
u_stitch.u_configuration_gate                         128       0.570 not run   not run     0.42 
u_buffer_0.u_read_stage_gate                          224       0.271 not run   not run     0.31 
u_buffer_1.u_read_stage_gate                          224       0.271 not run   not run     0.31 
u_sad_array.g_lane[8].u_lane.u_clock_gate             73        0.540 not run   not run     0.23 
u_sad_array.g_lane[10].u_lane.u_clock_gate            73        0.540 not run   not run     0.23 
u_sad_array.g_lane[9].u_lane.u_clock_gate             73        0.540 not run   not run     0.22 
u_sad_array.g_lane[11].u_lane.u_clock_gate            73        0.540 not run   not run     0.21 
u_sad_array.g_lane[12].u_lane.u_clock_gate            73        0.540 not run   not run     0.21 
u_sad_array.g_lane[24].u_lane.u_clock_gate            73        0.486 not run   not run     0.21 
u_sad_array.g_lane[13].u_lane.u_clock_gate            73        0.540 not run   not run     0.21 
u_sad_array.g_lane[25].u_lane.u_clock_gate            73        0.486 not run   not run     0.21 
u_sad_array.g_lane[27].u_lane.u_clock_gate            73        0.486 not run   not run     0.21 
u_sad_array.g_lane[14].u_lane.u_clock_gate            73        0.540 not run   not run     0.20 
u_sad_array.g_lane[29].u_lane.u_clock_gate            73        0.486 not run   not run     0.20 
u_sad_array.g_lane[26].u_lane.u_clock_gate            73        0.486 not run   not run     0.20 
u_sad_array.g_lane[15].u_lane.u_clock_gate            73        0.540 not run   not run     0.19 
u_sad_array.g_lane[23].u_lane.u_clock_gate            73        0.486 not run   not run     0.19 
u_sad_array.g_lane[16].u_lane.u_clock_gate            73        0.540 not run   not run     0.18 
u_sad_array.g_lane[6].u_lane.u_clock_gate             73        0.540 not run   not run     0.18 
u_sad_array.g_lane[5].u_lane.u_clock_gate             73        0.540 not run   not run     0.18 
u_sad_array.g_lane[22].u_lane.u_clock_gate            73        0.486 not run   not run     0.18 
u_sad_array.g_lane[18].u_lane.u_clock_gate            73        0.540 not run   not run     0.18 
u_sad_array.g_lane[0].u_lane.u_clock_gate             73        0.540 not run   not run     0.18 
u_sad_array.g_lane[4].u_lane.u_clock_gate             73        0.540 not run   not run     0.18 
u_sad_array.g_lane[3].u_lane.u_clock_gate             73        0.540 not run   not run     0.18 
u_sad_array.g_lane[20].u_lane.u_clock_gate            73        0.486 not run   not run     0.18 
u_sad_array.g_lane[1].u_lane.u_clock_gate             73        0.540 not run   not run     0.18 
u_sad_array.g_lane[7].u_lane.u_clock_gate             73        0.540 not run   not run     0.17 
u_sad_array.g_lane[17].u_lane.u_clock_gate            73        0.540 not run   not run     0.17 
u_sad_array.g_lane[2].u_lane.u_clock_gate             73        0.540 not run   not run     0.17 
u_sad_array.g_lane[21].u_lane.u_clock_gate            73        0.486 not run   not run     0.17 
u_sad_array.g_lane[19].u_lane.u_clock_gate            73        0.486 not run   not run     0.17 
u_sad_array.g_lane[28].u_lane.u_clock_gate            73        0.486 not run   not run     0.17 
u_stream_input.u_ref_buffer.u_head_gate               34        0.996 not run   not run     0.16 
u_stream_input.u_live_buffer.u_head_gate              34        0.730 not run   not run     0.13 
u_tile_loader.u_stitch_counter_gate                   43        0.430 not run   not run     0.10 
u_gain_fitter.u_pipeline_gate                         674       0.028 not run   not run     0.09 
u_stream_input.u_ref_buffer.u_skid_gate               34        0.491 not run   not run     0.08 
u_stream_input.u_live_buffer.u_skid_gate              34        0.457 not run   not run     0.08 
u_output_stream.u_buffer.u_skid_gate                  34        0.430 not run   not run     0.07 
u_output_stream.u_buffer.u_head_gate                  34        0.430 not run   not run     0.07 
u_stitch.u_position_gate                              23        0.431 not run   not run     0.07 
u_tile_loader.u_port_position_gate                    21        0.430 not run   not run     0.05 
u_sequencer.u_buffer_state_gate                       12        0.567 not run   not run     0.04 
u_buffer_0.g_window_gate[2].u_capture_gate            32        0.176 not run   not run     0.03 
u_buffer_0.g_window_gate[0].u_capture_gate            32        0.176 not run   not run     0.03 
u_buffer_1.g_window_gate[2].u_capture_gate            32        0.176 not run   not run     0.03 
u_buffer_0.g_window_gate[1].u_capture_gate            32        0.176 not run   not run     0.03 
u_buffer_1.g_window_gate[1].u_capture_gate            32        0.176 not run   not run     0.03 
u_buffer_1.g_window_gate[0].u_capture_gate            32        0.176 not run   not run     0.03 
u_buffer_1.u_tile_capture_gate                        32        0.162 not run   not run     0.03 
u_buffer_0.u_tile_capture_gate                        32        0.162 not run   not run     0.03 
u_tile_loader.u_reference_gate                        71        0.061 not run   not run     0.03 
u_gain_fitter.u_sum_gate                              171       0.027 not run   not run     0.02 
u_register_ring.u_status_requester.u_data_gate        100       0.038 not run   not run     0.02 
u_sad_array.g_lane[13].u_shadow_gate                  16        0.283 not run   not run     0.02 
u_sad_array.g_lane[14].u_shadow_gate                  16        0.283 not run   not run     0.02 
u_sad_array.g_lane[15].u_shadow_gate                  16        0.283 not run   not run     0.02 
u_sad_array.g_lane[11].u_shadow_gate                  16        0.276 not run   not run     0.02 
u_sad_array.g_lane[12].u_shadow_gate                  16        0.283 not run   not run     0.02 
u_sad_array.g_lane[18].u_shadow_gate                  16        0.271 not run   not run     0.02 
u_sad_array.g_lane[16].u_shadow_gate                  16        0.278 not run   not run     0.02 
u_sad_array.g_lane[17].u_shadow_gate                  16        0.271 not run   not run     0.02 
u_sad_array.g_lane[9].u_shadow_gate                   16        0.266 not run   not run     0.02 
u_sad_array.g_lane[10].u_shadow_gate                  16        0.266 not run   not run     0.02 
u_register_ring.u_status_sender.u_hold_gate           99        0.038 not run   not run     0.02 
u_sad_array.g_lane[8].u_shadow_gate                   16        0.266 not run   not run     0.02 
u_sad_array.g_lane[19].u_shadow_gate                  16        0.242 not run   not run     0.02 
u_sad_array.g_lane[20].u_shadow_gate                  16        0.231 not run   not run     0.02 
u_sad_array.g_lane[7].u_shadow_gate                   16        0.252 not run   not run     0.02 
u_sad_array.g_lane[5].u_shadow_gate                   16        0.236 not run   not run     0.02 
u_sad_array.g_lane[4].u_shadow_gate                   16        0.236 not run   not run     0.02 
u_sad_array.g_lane[6].u_shadow_gate                   16        0.236 not run   not run     0.02 
u_sad_array.g_lane[21].u_shadow_gate                  16        0.217 not run   not run     0.02 
u_sad_array.g_lane[22].u_shadow_gate                  16        0.217 not run   not run     0.02 
u_sad_array.g_lane[23].u_shadow_gate                  16        0.217 not run   not run     0.02 
u_sad_array.g_lane[3].u_shadow_gate                   16        0.215 not run   not run     0.02 
u_sad_array.g_lane[24].u_shadow_gate                  16        0.199 not run   not run     0.02 
u_sad_array.g_lane[2].u_shadow_gate                   16        0.192 not run   not run     0.01 
u_sad_array.g_lane[26].u_shadow_gate                  16        0.178 not run   not run     0.01 
u_sad_array.g_lane[27].u_shadow_gate                  16        0.178 not run   not run     0.01 
u_sad_array.g_lane[25].u_shadow_gate                  16        0.178 not run   not run     0.01 
u_sad_array.g_lane[0].u_shadow_gate                   16        0.168 not run   not run     0.01 
u_sad_array.g_lane[1].u_shadow_gate                   16        0.168 not run   not run     0.01 
u_tile_loader.u_live_gate                             56        0.027 not run   not run     0.01 
u_sad_array.g_lane[28].u_shadow_gate                  16        0.153 not run   not run     0.01 
u_sad_array.g_lane[29].u_shadow_gate                  16        0.126 not run   not run     0.01 
u_gain_fitter.u_solver.u_clock_gate                   359       0.003 not run   not run     0.01 
u_sad_array.u_median.u_store_gate                     176       0.004 not run   not run     0.01 
u_tile_loader.u_tile_left_gate                        14        0.027 not run   not run     0.00 
u_buffer_1.u_tile_gate                                1         0.162 not run   not run     0.00 
u_buffer_0.g_window_gate[1].u_window_gate             1         0.176 not run   not run     0.00 
u_buffer_0.g_window_gate[2].u_window_gate             1         0.176 not run   not run     0.00 
u_buffer_0.u_tile_gate                                1         0.162 not run   not run     0.00 
u_buffer_1.g_window_gate[0].u_window_gate             1         0.176 not run   not run     0.00 
u_buffer_0.g_window_gate[0].u_window_gate             1         0.176 not run   not run     0.00 
u_buffer_1.g_window_gate[1].u_window_gate             1         0.176 not run   not run     0.00 
u_register_ring.u_node.u_command_gate                 44        0.014 not run   not run     0.00 
u_buffer_1.g_window_gate[2].u_window_gate             1         0.176 not run   not run     0.00 
u_register_ring.u_configuration_requester.u_data_gate 99        0.000 not run   not run     0.00 
u_sequencer.u_status_gate                             59        0.000 not run   not run     0.00 
u_gain_fitter.u_previous_gate                         35        0.000 not run   not run     0.00 
u_sequencer.u_counter_gate                            32        0.000 not run   not run     0.00 
u_sequencer.u_vector_gate                             30        0.000 not run   not run     0.00 
u_sequencer.u_median_gate                             21        0.001 not run   not run     0.00 
u_tile_loader.u_error_gate                            8         0.000 not run   not run     0.00 
u_register_ring.u_node.u_high_word_gate               11        0.014 not run   not run     0.00 
u_register_ring.u_configuration_sender.u_hold_gate    100       0.000 not run   not run     0.00 
u_register_ring.u_registers.u_configuration_gate      100       0.000 not run   not run     0.00 
===================================================== ========= ===== ========= =========== =====

Registers and macros on ungated clock branches: 417 of 8580.

Registers on ungated clock branches by unit: their clock pins, their share of the tree above the gates
(which also feeds the gates and macros of the unit), in mW, and their outputs' transitions a cycle.

=============== ========= ========== ================ ==================
unit            registers clock pins tree above gates output transitions
=============== ========= ========== ================ ==================
other           44        0.15       0.92             0.002             
u_pass_through  144       0.43       0.58             0.250             
u_sad_array     64        0.20       0.33             0.000             
u_sequencer     44        0.16       0.25             0.000             
u_tile_loader   25        0.09       0.21             0.000             
u_register_ring 73        0.09       0.17             0.049             
u_buffer_1      4         0.01       0.20             0.100             
u_buffer_0      4         0.01       0.11             0.100             
u_stream_input  6         0.02       0.07             0.000             
u_output_stream 3         0.01       0.07             0.000             
u_core_reset    2         0.01       0.05             0.000             
u_gain_fitter   2         0.01       0.04             0.000             
u_stitch        0         0.00       0.02             -                 
u_ring_reset    2         0.00       0.01             0.000             
=============== ========= ========== ================ ==================
