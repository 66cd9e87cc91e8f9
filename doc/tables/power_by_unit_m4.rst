Workload power of run R95 by unit and class, in mW, from sign-off's per-instance power report
(test=workload, tt_025C_1v80). Written by doc/tables/power_by_unit.py; do not edit.

================== ========== ============== ============= ===== ==== ======= =====
unit               clock tree register clock register data logic SRAM leakage total
================== ========== ============== ============= ===== ==== ======= =====
u_sad_array        3.16       5.24           1.70          2.90  0.00 0.00    13.00
u_buffer_0         0.36       0.48           0.20          0.52  2.69 0.07    4.31 
u_stitch           0.90       1.60           0.53          0.86  0.00 0.00    3.90 
u_pass_through     0.17       0.43           0.29          1.66  0.00 0.00    2.54 
clock trunk        1.41       0.00           0.00          0.00  0.00 0.00    1.41 
u_stream_input     0.17       0.30           0.06          0.12  0.00 0.00    0.64 
u_output_stream    0.07       0.09           0.03          0.26  0.00 0.00    0.45 
u_register_ring    0.08       0.12           0.02          0.12  0.00 0.00    0.34 
u_gain_fitter      0.05       0.08           0.03          0.17  0.00 0.00    0.33 
u_tile_loader      0.09       0.18           0.02          0.03  0.00 0.00    0.31 
u_sequencer        0.07       0.16           0.00          0.01  0.00 0.00    0.24 
unattributed       0.00       0.07           0.00          0.05  0.00 0.00    0.12 
other              0.09       0.00           0.00          0.00  0.00 0.00    0.09 
shared             0.00       0.00           0.00          0.08  0.00 0.00    0.08 
u_core_reset       0.00       0.01           0.00          0.00  0.00 0.00    0.01 
u_ring_reset       0.00       0.00           0.00          0.00  0.00 0.00    0.00 
fill, taps, diodes 0.00       0.00           0.00          0.00  0.00 0.00    0.00 
total              6.61       8.75           2.88          6.76  2.69 0.07    27.77
================== ========== ============== ============= ===== ==== ======= =====

Clock gates: registers behind each, open fraction over the workload (from the gated clock's activity),
and by pass where the gate probe ran. Power is the gate, its tree and its registers' clock pins, in mW.

============================================================ ========= ===== ========= =========== =====
gate                                                         registers open  tile pass stitch pass power
============================================================ ========= ===== ========= =========== =====
u_core.u_stitch.u_clock_gate                                 1103      0.404 not run   not run     2.05 
u_core.u_sad_array.u_search_gate                             491       0.508 not run   not run     1.56 
u_core.u_sad_array.u_tap_gate                                496       0.507 not run   not run     1.14 
u_core.u_buffer_0.u_read_stage_gate                          224       0.508 not run   not run     0.55 
u_core.u_stitch.u_configuration_gate                         128       0.596 not run   not run     0.40 
u_core.u_sad_array.g_lane[11].u_lane.u_clock_gate            73        0.506 not run   not run     0.18 
u_core.u_sad_array.g_lane[12].u_lane.u_clock_gate            73        0.506 not run   not run     0.18 
u_core.u_sad_array.g_lane[10].u_lane.u_clock_gate            73        0.506 not run   not run     0.18 
u_core.u_sad_array.g_lane[13].u_lane.u_clock_gate            73        0.506 not run   not run     0.18 
u_core.u_sad_array.g_lane[0].u_lane.u_clock_gate             73        0.506 not run   not run     0.17 
u_core.u_sad_array.g_lane[8].u_lane.u_clock_gate             73        0.506 not run   not run     0.17 
u_core.u_sad_array.g_lane[6].u_lane.u_clock_gate             73        0.506 not run   not run     0.17 
u_core.u_sad_array.g_lane[18].u_lane.u_clock_gate            73        0.506 not run   not run     0.17 
u_core.u_sad_array.g_lane[5].u_lane.u_clock_gate             73        0.506 not run   not run     0.17 
u_core.u_sad_array.g_lane[15].u_lane.u_clock_gate            73        0.506 not run   not run     0.17 
u_core.u_sad_array.g_lane[16].u_lane.u_clock_gate            73        0.506 not run   not run     0.17 
u_core.u_sad_array.g_lane[7].u_lane.u_clock_gate             73        0.506 not run   not run     0.17 
u_core.u_sad_array.g_lane[17].u_lane.u_clock_gate            73        0.506 not run   not run     0.17 
u_core.u_sad_array.g_lane[9].u_lane.u_clock_gate             73        0.506 not run   not run     0.17 
u_core.u_sad_array.g_lane[14].u_lane.u_clock_gate            73        0.506 not run   not run     0.17 
u_core.u_sad_array.g_lane[2].u_lane.u_clock_gate             73        0.506 not run   not run     0.17 
u_core.u_sad_array.g_lane[4].u_lane.u_clock_gate             73        0.506 not run   not run     0.17 
u_core.u_sad_array.g_lane[3].u_lane.u_clock_gate             73        0.506 not run   not run     0.17 
u_core.u_sad_array.g_lane[1].u_lane.u_clock_gate             73        0.506 not run   not run     0.17 
u_core.u_sad_array.g_lane[29].u_lane.u_clock_gate            73        0.456 not run   not run     0.16 
u_core.u_sad_array.g_lane[28].u_lane.u_clock_gate            73        0.456 not run   not run     0.16 
u_core.u_sad_array.g_lane[27].u_lane.u_clock_gate            73        0.456 not run   not run     0.15 
u_core.u_sad_array.g_lane[19].u_lane.u_clock_gate            73        0.456 not run   not run     0.15 
u_core.u_sad_array.g_lane[21].u_lane.u_clock_gate            73        0.456 not run   not run     0.15 
u_core.u_sad_array.g_lane[26].u_lane.u_clock_gate            73        0.456 not run   not run     0.15 
u_core.u_sad_array.g_lane[24].u_lane.u_clock_gate            73        0.456 not run   not run     0.15 
u_core.u_sad_array.g_lane[20].u_lane.u_clock_gate            73        0.456 not run   not run     0.15 
u_core.u_sad_array.g_lane[25].u_lane.u_clock_gate            73        0.456 not run   not run     0.15 
u_core.u_sad_array.g_lane[23].u_lane.u_clock_gate            73        0.456 not run   not run     0.15 
u_core.u_sad_array.g_lane[22].u_lane.u_clock_gate            73        0.456 not run   not run     0.15 
u_core.u_stream_input.u_ref_buffer.u_head_gate               34        0.996 not run   not run     0.15 
u_core.u_stream_input.u_live_buffer.u_head_gate              34        0.853 not run   not run     0.13 
u_core.u_tile_loader.u_stitch_counter_gate                   43        0.404 not run   not run     0.10 
u_core.u_gain_fitter.u_pipeline_gate                         673       0.026 not run   not run     0.09 
u_core.u_output_stream.u_buffer.u_skid_gate                  34        0.404 not run   not run     0.07 
u_core.u_output_stream.u_buffer.u_head_gate                  34        0.404 not run   not run     0.07 
u_core.u_stream_input.u_ref_buffer.u_skid_gate               34        0.461 not run   not run     0.07 
u_core.u_stream_input.u_live_buffer.u_skid_gate              34        0.429 not run   not run     0.07 
u_core.u_buffer_0.g_window_gate[1].u_capture_gate            32        0.330 not run   not run     0.05 
u_core.u_buffer_0.g_window_gate[0].u_capture_gate            32        0.330 not run   not run     0.05 
u_core.u_buffer_0.g_window_gate[2].u_capture_gate            32        0.330 not run   not run     0.05 
u_core.u_stitch.u_position_gate                              23        0.404 not run   not run     0.05 
u_core.u_buffer_0.u_tile_capture_gate                        32        0.303 not run   not run     0.05 
u_core.u_tile_loader.u_port_position_gate                    21        0.404 not run   not run     0.05 
u_core.u_register_ring.u_status_requester.u_data_gate        100       0.038 not run   not run     0.03 
u_core.u_tile_loader.u_reference_gate                        71        0.057 not run   not run     0.02 
u_core.u_gain_fitter.u_sum_gate                              171       0.026 not run   not run     0.02 
u_core.u_sad_array.g_lane[8].u_shadow_gate                   16        0.249 not run   not run     0.02 
u_core.u_register_ring.u_status_sender.u_hold_gate           99        0.038 not run   not run     0.02 
u_core.u_sequencer.u_buffer_state_gate                       6         0.594 not run   not run     0.02 
u_core.u_sad_array.g_lane[15].u_shadow_gate                  16        0.265 not run   not run     0.02 
u_core.u_sad_array.g_lane[12].u_shadow_gate                  16        0.265 not run   not run     0.02 
u_core.u_sad_array.g_lane[11].u_shadow_gate                  16        0.259 not run   not run     0.02 
u_core.u_sad_array.g_lane[18].u_shadow_gate                  16        0.254 not run   not run     0.02 
u_core.u_sad_array.g_lane[13].u_shadow_gate                  16        0.265 not run   not run     0.02 
u_core.u_sad_array.g_lane[16].u_shadow_gate                  16        0.260 not run   not run     0.02 
u_core.u_sad_array.g_lane[14].u_shadow_gate                  16        0.265 not run   not run     0.02 
u_core.u_sad_array.g_lane[10].u_shadow_gate                  16        0.249 not run   not run     0.02 
u_core.u_sad_array.g_lane[17].u_shadow_gate                  16        0.254 not run   not run     0.02 
u_core.u_sad_array.g_lane[9].u_shadow_gate                   16        0.249 not run   not run     0.02 
u_core.u_sad_array.g_lane[7].u_shadow_gate                   16        0.237 not run   not run     0.02 
u_core.u_sad_array.g_lane[19].u_shadow_gate                  16        0.227 not run   not run     0.02 
u_core.u_sad_array.g_lane[6].u_shadow_gate                   16        0.221 not run   not run     0.02 
u_core.u_sad_array.g_lane[5].u_shadow_gate                   16        0.221 not run   not run     0.02 
u_core.u_sad_array.g_lane[4].u_shadow_gate                   16        0.221 not run   not run     0.02 
u_core.u_sad_array.g_lane[20].u_shadow_gate                  16        0.216 not run   not run     0.02 
u_core.u_sad_array.g_lane[22].u_shadow_gate                  16        0.204 not run   not run     0.02 
u_core.u_sad_array.g_lane[21].u_shadow_gate                  16        0.204 not run   not run     0.02 
u_core.u_sad_array.g_lane[23].u_shadow_gate                  16        0.204 not run   not run     0.02 
u_core.u_sad_array.g_lane[3].u_shadow_gate                   16        0.202 not run   not run     0.02 
u_core.u_sad_array.g_lane[24].u_shadow_gate                  16        0.186 not run   not run     0.01 
u_core.u_sad_array.g_lane[2].u_shadow_gate                   16        0.180 not run   not run     0.01 
u_core.u_sad_array.g_lane[27].u_shadow_gate                  16        0.167 not run   not run     0.01 
u_core.u_sad_array.g_lane[26].u_shadow_gate                  16        0.167 not run   not run     0.01 
u_core.u_sad_array.g_lane[25].u_shadow_gate                  16        0.167 not run   not run     0.01 
u_core.u_sad_array.g_lane[0].u_shadow_gate                   16        0.158 not run   not run     0.01 
u_core.u_sad_array.g_lane[1].u_shadow_gate                   16        0.158 not run   not run     0.01 
u_core.u_sad_array.g_lane[28].u_shadow_gate                  16        0.144 not run   not run     0.01 
u_core.u_tile_loader.u_live_gate                             56        0.026 not run   not run     0.01 
u_core.u_sad_array.g_lane[29].u_shadow_gate                  16        0.119 not run   not run     0.01 
u_core.u_gain_fitter.u_solver.u_clock_gate                   359       0.003 not run   not run     0.01 
u_core.u_buffer_0.u_tile_gate                                1         0.303 not run   not run     0.01 
u_core.u_buffer_0.g_window_gate[1].u_window_gate             1         0.330 not run   not run     0.01 
u_core.u_sad_array.u_median.u_store_gate                     176       0.004 not run   not run     0.00 
u_core.u_buffer_0.g_window_gate[0].u_window_gate             1         0.330 not run   not run     0.00 
u_core.u_buffer_0.g_window_gate[2].u_window_gate             1         0.330 not run   not run     0.00 
u_core.u_tile_loader.u_tile_left_gate                        14        0.026 not run   not run     0.00 
u_core.u_register_ring.u_node.u_command_gate                 44        0.014 not run   not run     0.00 
u_core.u_register_ring.u_configuration_requester.u_data_gate 99        0.000 not run   not run     0.00 
u_core.u_sequencer.u_status_gate                             59        0.000 not run   not run     0.00 
u_core.u_sequencer.u_counter_gate                            32        0.000 not run   not run     0.00 
u_core.u_gain_fitter.u_previous_gate                         35        0.000 not run   not run     0.00 
u_core.u_sequencer.u_median_gate                             21        0.001 not run   not run     0.00 
u_core.u_sequencer.u_vector_gate                             20        0.000 not run   not run     0.00 
u_core.u_tile_loader.u_error_gate                            8         0.000 not run   not run     0.00 
u_core.u_register_ring.u_node.u_high_word_gate               11        0.014 not run   not run     0.00 
u_core.u_register_ring.u_registers.u_configuration_gate      100       0.000 not run   not run     0.00 
u_core.u_register_ring.u_configuration_sender.u_hold_gate    99        0.000 not run   not run     0.00 
============================================================ ========= ===== ========= =========== =====

Registers and macros on ungated clock branches: 382 of 8170.

Registers on ungated clock branches by unit: their clock pins, their share of the tree above the gates
(which also feeds the gates and macros of the unit), in mW, and their outputs' transitions a cycle.

=============== ========= ========== ================ ==================
unit            registers clock pins tree above gates output transitions
=============== ========= ========== ================ ==================
u_pass_through  144       0.43       0.46             0.250             
other           22        0.08       0.34             0.003             
u_sad_array     64        0.20       0.21             0.000             
u_sequencer     41        0.14       0.25             0.000             
u_register_ring 73        0.09       0.18             0.050             
u_tile_loader   19        0.07       0.14             0.000             
u_buffer_0      4         0.01       0.16             0.188             
u_stream_input  6         0.02       0.08             0.000             
u_gain_fitter   2         0.01       0.03             0.000             
u_output_stream 3         0.01       0.02             0.000             
u_core_reset    2         0.01       0.02             0.000             
u_stitch        0         0.00       0.02             -                 
u_ring_reset    2         0.00       0.00             0.000             
=============== ========= ========== ================ ==================
