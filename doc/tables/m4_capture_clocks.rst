Clock arrival at each macro's clk0 and at its 32 capture flip-flops, early to late, in run R95 (func mode, sign-
off's extraction and derates). The margin is clk0's early arrival less the latest capture arrival, late, with the
credit for the clock path that both share given back. Written by doc/tables/capture_clocks.py; do not edit.

============ ============================ ============== ============== ========== ==========
Corner       Macro                        clk0, ns       Capture, ns    Credit, ns Margin, ns
============ ============================ ============== ============== ========== ==========
ff_n40C_1v95 u_core.u_buffer_0.u_tile     1.334 to 1.475 1.181 to 1.309 0.049      0.074
ff_n40C_1v95 u_core.u_buffer_0.u_window_0 1.296 to 1.432 1.176 to 1.304 0.089      0.080
ff_n40C_1v95 u_core.u_buffer_0.u_window_1 1.323 to 1.462 1.183 to 1.312 0.049      0.059
ff_n40C_1v95 u_core.u_buffer_0.u_window_2 1.326 to 1.465 1.178 to 1.304 0.066      0.087
ss_100C_1v60 u_core.u_buffer_0.u_tile     3.680 to 4.067 3.246 to 3.594 0.127      0.213
ss_100C_1v60 u_core.u_buffer_0.u_window_0 3.621 to 4.002 3.247 to 3.595 0.236      0.262
ss_100C_1v60 u_core.u_buffer_0.u_window_1 3.655 to 4.040 3.253 to 3.603 0.127      0.179
ss_100C_1v60 u_core.u_buffer_0.u_window_2 3.648 to 4.032 3.223 to 3.567 0.173      0.254
============ ============================ ============== ============== ========== ==========
