Clock arrival at each macro's clk0 and at its 32 capture flip-flops, early to late, in run R78 (func mode, sign-
off's extraction and derates). The margin is clk0's early arrival less the latest capture arrival, late, with the
credit for the clock path that both share given back. Written by doc/tables/capture_clocks.py; do not edit.

============ ============================ ============== ============== ========== ==========
Corner       Macro                        clk0, ns       Capture, ns    Credit, ns Margin, ns
============ ============================ ============== ============== ========== ==========
ff_n40C_1v95 u_core.u_buffer_0.u_tile     1.328 to 1.468 1.150 to 1.275 0.030      0.083
ff_n40C_1v95 u_core.u_buffer_0.u_window_0 1.285 to 1.421 1.177 to 1.304 0.078      0.059
ff_n40C_1v95 u_core.u_buffer_0.u_window_1 1.275 to 1.409 1.157 to 1.282 0.091      0.084
ff_n40C_1v95 u_core.u_buffer_0.u_window_2 1.326 to 1.465 1.171 to 1.299 0.045      0.071
ss_100C_1v60 u_core.u_buffer_0.u_tile     3.749 to 4.143 3.143 to 3.482 0.079      0.345
ss_100C_1v60 u_core.u_buffer_0.u_window_0 3.680 to 4.067 3.275 to 3.625 0.214      0.269
ss_100C_1v60 u_core.u_buffer_0.u_window_1 3.569 to 3.945 3.178 to 3.518 0.246      0.297
ss_100C_1v60 u_core.u_buffer_0.u_window_2 3.772 to 4.169 3.258 to 3.611 0.121      0.281
============ ============================ ============== ============== ========== ==========
