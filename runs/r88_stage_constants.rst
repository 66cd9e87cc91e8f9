R88: shift constants left in the flow after the clock tree
==========================================================

The clock tree's hook repairs shift-mode hold once more after the functional repairs. It took back the path
exceptions, read the shift constraints, repaired hold and read the functional constraints back. The shift
constraints set case analysis 1 on ``test_mode``, ``scan_en``, ``rst_n`` and ``ring_rst_n``, and reading the
functional ones clears no case analysis, since in the flow they set none (the test pins stay free there). The stock
tree step wrote the four constants into ``4_cts.sdc``, global routing read that file for its repairs and passed it on,
and so did every later stage. With ``test_mode`` at 1 each ``reset_sync`` bypass passes the constant pin, so every
asynchronous reset pin was constant and no stage from the tree on timed recovery or removal. Sign-off reads the
constraint files afresh, so release 1.5's verdicts are not affected.

The hook now takes the four constants off with ``unset_case_analysis`` after the shift-mode repair, before the
functional constraints are read back. The slew ECO on the routed database ran the same sequence ahead of its
routing, antenna repair and final slew report, and takes them off in the same place. ``make stage-constants`` holds
the constraint files of the tree, global route, route and fill stages to no case analysis and runs in both designs'
sign-off; ``make stage-constants-bad`` (in CI) must fail on a file with the four constants.

Runs
----

R88 is two flow runs of the base to the clock tree (``make flow-cts FLOW_THREADS=8``) on commit 7a4dec6 (release
1.5's RTL), without and with the change to the hook. The tree databases are identical (the same checksum), since the
constants only came after the last repair of the stage. The tree database was timed with each run's ``4_cts.sdc`` by
``make flow-timing TIMING_STAGE=4_1_cts TIMING_SDC=<file>``, whose report now lists the worst recovery and removal
endpoints.

Before, ``4_cts.sdc`` ended with::

    set_case_analysis 1 [get_ports {ring_rst_n}]
    set_case_analysis 1 [get_ports {rst_n}]
    set_case_analysis 1 [get_ports {scan_en}]
    set_case_analysis 1 [get_ports {test_mode}]

and the report at ss_100C_1v60 read::

    RECOVERY ENDPOINTS
    No paths found.
    REMOVAL ENDPOINTS
    No paths found.

After, ``4_cts.sdc`` holds no case analysis, and the same report reads::

    RECOVERY ENDPOINTS
    u_register_ring.u_registers.roi_x1[6]$_DFFE_PP1P_/SET_B (sky130_fd_sc_hd__sdfstp_1)   11.41   10.38    1.02 (MET)
    u_register_ring.u_registers.roi_y1[6]$_DFFE_PP1P_/SET_B (sky130_fd_sc_hd__sdfstp_1)   11.41   10.38    1.02 (MET)
    u_register_ring.u_registers.height[8]$_DFFE_PP1P_/SET_B (sky130_fd_sc_hd__sdfstp_1)   11.41   10.38    1.03 (MET)
    REMOVAL ENDPOINTS
    u_sad_array.u_schedule.stream_pipe[2]$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)    3.77    4.50    0.73 (MET)
    u_gain_fitter.rescan_window_address[1]$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)    3.75    4.50    0.75 (MET)

At ff_n40C_1v95 (the same files with the driving cell's library renamed), before again "No paths found", after::

    RECOVERY ENDPOINTS
    u_register_ring.u_status_requester.data[46]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_2)   11.21    6.51    4.70 (MET)
    REMOVAL ENDPOINTS
    u_gain_fitter.rescan_window_address[1]$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)    1.45    1.74    0.29 (MET)

=============================== ================= ================
Post-tree report, base, 90 MHz  Before            After
=============================== ================= ================
Case analysis in ``4_cts.sdc``  4 ports at 1      none
Recovery, worst (ss)            not timed         +1.02 ns
Removal, worst (ss)             not timed         +0.73 ns
Removal, worst (ff)             not timed         +0.29 ns
Setup, worst (ss)               +0.858 ns         +0.858 ns
Hold, worst (ss)                +0.489 ns         +0.489 ns
=============================== ================= ================

The worst of these paths start at ``test_mode``, which the flow leaves free and sign-off holds at 0 in the functional
mode. Through the reset synchronizers alone (``report_checks -through`` their pins, after the change, ss), the core
reset has recovery +6.16 ns and removal +1.33 ns, and the ring reset +47.30 ns and +1.02 ns.

The later stages' repairs now see these checks, and the release run's layouts are the first made with them.
``make stage-constants`` failed on the earlier run's ``4_cts.sdc`` with the four lines above and passed on the base's
stage files after the change.
