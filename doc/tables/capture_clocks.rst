Clock arrival at each macro's clk0 and at its 32 capture flip-flops, early to late, in run R74 (func mode, sign-
off's extraction and derates). The margin is clk0's early arrival less the latest capture arrival, late, with the
credit for the clock path that both share given back. Written by doc/tables/capture_clocks.py; do not edit.

============ ===================== ============== ============== ========== ==========
Corner       Macro                 clk0, ns       Capture, ns    Credit, ns Margin, ns
============ ===================== ============== ============== ========== ==========
ff_n40C_1v95 u_buffer_0.u_tile     1.153 to 1.274 1.030 to 1.141 0.047      0.059
ff_n40C_1v95 u_buffer_0.u_window_0 1.162 to 1.284 1.032 to 1.144 0.047      0.065
ff_n40C_1v95 u_buffer_0.u_window_1 1.146 to 1.266 1.021 to 1.132 0.071      0.085
ff_n40C_1v95 u_buffer_0.u_window_2 1.209 to 1.336 1.028 to 1.139 0.047      0.117
ff_n40C_1v95 u_buffer_1.u_tile     1.191 to 1.317 1.051 to 1.164 0.066      0.093
ff_n40C_1v95 u_buffer_1.u_window_0 1.197 to 1.323 1.048 to 1.162 0.066      0.102
ff_n40C_1v95 u_buffer_1.u_window_1 1.212 to 1.340 1.076 to 1.191 0.022      0.043
ff_n40C_1v95 u_buffer_1.u_window_2 1.220 to 1.348 1.076 to 1.191 0.070      0.099
ss_100C_1v60 u_buffer_0.u_tile     3.230 to 3.570 2.845 to 3.150 0.123      0.203
ss_100C_1v60 u_buffer_0.u_window_0 3.257 to 3.600 2.855 to 3.161 0.123      0.219
ss_100C_1v60 u_buffer_0.u_window_1 3.200 to 3.537 2.833 to 3.138 0.194      0.257
ss_100C_1v60 u_buffer_0.u_window_2 3.338 to 3.689 2.853 to 3.159 0.123      0.302
ss_100C_1v60 u_buffer_1.u_tile     3.378 to 3.733 2.947 to 3.262 0.179      0.295
ss_100C_1v60 u_buffer_1.u_window_0 3.396 to 3.753 2.939 to 3.255 0.179      0.320
ss_100C_1v60 u_buffer_1.u_window_1 3.476 to 3.842 3.010 to 3.330 0.056      0.202
ss_100C_1v60 u_buffer_1.u_window_2 3.461 to 3.825 3.006 to 3.327 0.187      0.321
============ ===================== ============== ============== ========== ==========
