Clock arrival at each macro's clk0 and at its 32 capture flip-flops, early to late, in run R91 (func mode, sign-
off's extraction and derates). The margin is clk0's early arrival less the latest capture arrival, late, with the
credit for the clock path that both share given back. Written by doc/tables/capture_clocks.py; do not edit.

============ ===================== ============== ============== ========== ==========
Corner       Macro                 clk0, ns       Capture, ns    Credit, ns Margin, ns
============ ===================== ============== ============== ========== ==========
ff_n40C_1v95 u_buffer_0.u_tile     1.379 to 1.524 1.263 to 1.398 0.093      0.074
ff_n40C_1v95 u_buffer_0.u_window_0 1.383 to 1.528 1.271 to 1.407 0.060      0.036
ff_n40C_1v95 u_buffer_0.u_window_1 1.382 to 1.528 1.266 to 1.403 0.093      0.072
ff_n40C_1v95 u_buffer_0.u_window_2 1.378 to 1.523 1.275 to 1.411 0.111      0.078
ff_n40C_1v95 u_buffer_1.u_tile     1.351 to 1.493 1.229 to 1.363 0.092      0.080
ff_n40C_1v95 u_buffer_1.u_window_0 1.408 to 1.556 1.207 to 1.336 0.033      0.106
ff_n40C_1v95 u_buffer_1.u_window_1 1.372 to 1.516 1.262 to 1.399 0.097      0.070
ff_n40C_1v95 u_buffer_1.u_window_2 1.362 to 1.505 1.245 to 1.379 0.097      0.079
ss_100C_1v60 u_buffer_0.u_tile     3.755 to 4.150 3.381 to 3.740 0.242      0.257
ss_100C_1v60 u_buffer_0.u_window_0 3.819 to 4.221 3.442 to 3.811 0.151      0.159
ss_100C_1v60 u_buffer_0.u_window_1 3.746 to 4.141 3.386 to 3.749 0.242      0.239
ss_100C_1v60 u_buffer_0.u_window_2 3.731 to 4.123 3.409 to 3.772 0.291      0.249
ss_100C_1v60 u_buffer_1.u_tile     3.759 to 4.155 3.366 to 3.730 0.247      0.276
ss_100C_1v60 u_buffer_1.u_window_0 3.918 to 4.331 3.308 to 3.660 0.082      0.340
ss_100C_1v60 u_buffer_1.u_window_1 3.800 to 4.200 3.456 to 3.831 0.260      0.228
ss_100C_1v60 u_buffer_1.u_window_2 3.762 to 4.158 3.428 to 3.795 0.260      0.227
============ ===================== ============== ============== ========== ==========
