Clock arrival at each macro's clk0 and at its 32 capture flip-flops, early to late, in run R49
(func mode, sign-off's extraction). Written by doc/tables/capture_clocks.py; do not edit.

============ ===================== ============== ============== =======
Corner       Macro                 clk0, ns       Capture, ns    Lag, ns
============ ===================== ============== ============== =======
ff_n40C_1v95 u_buffer_0.u_tile     1.280 to 1.415 1.275 to 1.412 0.132  
ff_n40C_1v95 u_buffer_0.u_window_0 1.273 to 1.407 1.276 to 1.413 0.140  
ff_n40C_1v95 u_buffer_0.u_window_1 1.299 to 1.436 1.246 to 1.381 0.082  
ff_n40C_1v95 u_buffer_0.u_window_2 1.294 to 1.430 1.236 to 1.371 0.077  
ff_n40C_1v95 u_buffer_1.u_tile     1.255 to 1.387 1.213 to 1.343 0.088  
ff_n40C_1v95 u_buffer_1.u_window_0 1.233 to 1.362 1.214 to 1.343 0.111  
ff_n40C_1v95 u_buffer_1.u_window_1 1.288 to 1.424 1.248 to 1.381 0.093  
ff_n40C_1v95 u_buffer_1.u_window_2 1.290 to 1.426 1.247 to 1.381 0.091  
ss_100C_1v60 u_buffer_0.u_tile     3.483 to 3.850 3.465 to 3.835 0.352  
ss_100C_1v60 u_buffer_0.u_window_0 3.615 to 3.995 3.466 to 3.834 0.220  
ss_100C_1v60 u_buffer_0.u_window_1 3.546 to 3.920 3.426 to 3.792 0.245  
ss_100C_1v60 u_buffer_0.u_window_2 3.555 to 3.929 3.376 to 3.739 0.184  
ss_100C_1v60 u_buffer_1.u_tile     3.556 to 3.931 3.337 to 3.694 0.138  
ss_100C_1v60 u_buffer_1.u_window_0 3.476 to 3.842 3.342 to 3.697 0.221  
ss_100C_1v60 u_buffer_1.u_window_1 3.644 to 4.027 3.442 to 3.809 0.166  
ss_100C_1v60 u_buffer_1.u_window_2 3.628 to 4.010 3.440 to 3.806 0.177  
============ ===================== ============== ============== =======
