R74 to R79: release 1.5
=======================

``make signoff FLOW_THREADS=8 M4_RUN=R78 M4_ECO_RUN=R79`` ran on a clean checkout of commit 55c7504 and ended with
exit code 0 after 152 minutes, with a second checkout of the same targets running beside it for part of the time.
It rebuilt both designs from the RTL to GDS, made both second revisions by the metal-only stage, and ran the
sign-off command with ``--record`` on all six configurations. The derivative's second revision's
configuration had empty IR sources, so that run fed every met5 strap along its length and read 0.11%. Commit
6938084 gives it the chip's strap ends, as in the derivative's, and R79 is the run of ``signoff run
signoff/roi_reducer_m4_eco.toml --record`` on that commit in the same checkout, with its rail and sign-off tables
made again after it:

====== ======================== ============================ ==========================================
Run    Configuration            Verdict                      Open
====== ======================== ============================ ==========================================
R74    ``roi_reducer_g90``      SIGNOFF OPEN, 27 passed      outline goal, mutants (25 of 30)
R75    ``roi_reducer``          SIGNOFF OPEN, 27 passed      outline goal, mutants (25 of 30)
R76    ``roi_reducer_g90_eco``  SIGNOFF OPEN, 28 passed      outline goal, mutants (25 of 30)
R77    ``roi_reducer_eco``      SIGNOFF OPEN, 28 passed      outline goal, mutants (25 of 30)
R78    ``roi_reducer_m4``       SIGNOFF PASS, 29 passed      none
R79    ``roi_reducer_m4_eco``   SIGNOFF PASS, 30 passed      none
====== ======================== ============================ ==========================================

Two earlier attempts on the way to this commit stopped in ``make signoff-eco``, on the project's own bad cases of the
metal-only stage, and were not judged further. On commit 786246f ``make eco-metal-bad`` still looked for the stage's
old first error (FLW-1211), which the count of every missing kind (FLW-1342) now comes before. On commit 90760dc
``make eco-metal-mend`` stopped: the planted hold miss of 0.23 ns was 0.004 ns short after three rounds of one buffer
each, and the planted 9 fF limit on the pair flag broke on the wire to the nearest free spare buffer once routed::

    [ERROR FLW-1222] Three rounds of spare buffers left the change short: hold _00000000000003fc_p_PathEnd
    [WARNING FLW-1244] No spare buffer mends the limits of u_gain_fitter.data_pair: the nearest free spare buffer
    to its driver stands 38.7 um away, beyond all its loads.

The stage now chains up to three buffers in a round for a hold miss, and the planted limit is 16 fF, above the net's
wire to its buffer and below its load with the new gates (21 to 25 fF). Tried on the same databases, ``make
eco-metal-diodes`` stopped on both designs with no free spare diode within 200 um of a violation (FLW-1236), and
``make eco-metal-mend-setup`` stayed at -0.209 ns by the estimate. Both are left out of ``make signoff`` and stand in
``signoff/pending``.

Excerpts
--------

The base at 90 MHz, R74::

    SIGNOFF OPEN roi_reducer_g90 (not signed off): 27 passed; open: mutants, goals
    slack   max   setup   0.200946   u_sad_array.g_lane[13].u_lane.difference[12]$_DFF_P_/D   u_sad_array.live_pixel[14]$_DFF_P_/Q
    fail die_area_um2: 3.4442e+06 (at most 3.3e+06)
    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The base's second revision at 90 MHz, R76::

    ECO new paths on the routes: slow setup 0.436 ns, hold 1.159 ns; fast setup 7.634 ns, hold 0.316 ns
    ECO spares used: 115 (2 a21oi_1, 1 and2_1, 5 and3_1, 37 buf_2, 22 buf_4, 2 inv_1, 5 nand2_1, 13 nand4_1, ...)
    ECO identification: 0x524F4905 -> 0x524F4906, bits flipped: 0, 1
    ECO instances: 159400 as in the base, none added, removed, moved, resized or swapped
    PASS  faults       4 of 4 items passed
    SIGNOFF OPEN roi_reducer_g90_eco (not signed off): 28 passed; open: mutants, goals

The derivative, R78::

    SIGNOFF PASS roi_reducer_m4: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    capture_clocks: every capture clock at or before its clk0, least margin 0.059 ns
    frame_cycles 716226 (estimate 715052), tests/cases/long/frame_1024.json, roi_reducer_m4

The derivative's second revision, R79::

    ECO new paths on the routes: slow setup 4.957 ns, hold 0.919 ns; fast setup 10.650 ns, hold 0.294 ns
    ECO spares used: 55 (3 buf_2, 8 buf_4, 2 nand3_1, 16 nand4_1, 2 nor3_1, 4 nor4_1, 20 or4_1), 1 gates found in place
    ECO identification: 0x524F4D01 -> 0x524F4D02, bits flipped: 0, 1
    PASS  faults       4 of 4 items passed
    SIGNOFF PASS roi_reducer_m4_eco: 30 passed; not applicable: lock, rebuilt, levels, record

Sign-off's own timing of the new enable paths reads +0.481 ns of setup at 90 MHz and +0.598 ns of hold in the
base's second revision (R76), and +5.149 ns and +0.392 ns in the derivative's (R79).

Figures
-------

============================== ============== ============== ============== ============== ============== ==============
Figure                         R74            R75            R76            R77            R78            R79
============================== ============== ============== ============== ============== ============== ==============
Clock                          90 MHz         75 MHz         90 MHz         75 MHz         75 MHz         75 MHz
Setup, func, ss_100C_1v60      +0.201 ns      +2.423 ns      +0.183 ns      +2.405 ns      +1.401 ns      +1.401 ns
Hold, worst                    +0.133 ns      +0.133 ns      +0.133 ns      +0.133 ns      +0.144 ns      +0.144 ns
Workload power                 89.36 mW       74.57 mW       89.40 mW       74.61 mW       48.29 mW       48.33 mW
Clock network power            10.66 mW       8.91 mW        10.67 mW       8.91 mW        7.09 mW        7.10 mW
Static IR drop, worst rail     1.56%          1.30%          1.56%          1.30%          0.40%          0.40%
Placed cells                   51,744         51,744         51,744         51,744         45,397         45,397
Cell area                      516,938 um2    516,938 um2    516,938 um2    516,938 um2    479,875 um2    479,875 um2
Coverage, lines and branches   99.06%, 96.92% 99.06%, 96.92% 99.06%, 97.58% 99.06%, 97.58% 98.92%, 96.52% 98.92%, 97.19%
Mutants, all and control       25/30, 18/20   25/30, 18/20   25/30, 18/20   25/30, 18/20   26/30, 18/20   26/30, 18/20
============================== ============== ============== ============== ============== ============== ==============

Against release 1.4 (R49, R50) the base's setup slack at 90 MHz fell from +0.905 to +0.201 ns, now on the live pixel's
broadcast to lane 13 rather than ``cmp_tready``, its hold rose from +0.092 to +0.133 ns, and its power rose by
0.48 mW at 90 MHz and 0.39 mW at 75 MHz with the ``clk0`` delay cells and the shift-mode hold buffers, within both
goals. The derivative's figures are close to R64's trial (setup +1.221 ns, 47.74 mW).

What was not run: ``make eco-metal-diodes`` and ``make eco-metal-mend-setup`` (left out, above), and the lock check,
which had nothing to compare in the clean clone's folder and passes in the project's checkout.
