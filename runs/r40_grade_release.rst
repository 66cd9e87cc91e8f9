R40 to R43: release 1.3, one layout at both grades
==================================================

``make signoff FLOW_THREADS=8`` on a clean clone of commit df08390 built the 90 MHz grade's base and its metal-only
second revision and judged each at 90 MHz and at 75 MHz, with ``--record``. It ended with rc 0 in 77 minutes. Two release runs before it stopped at R42: on commit
b09668c sign-off's equivalence left 93 registers of the fitter's multipliers undecided against the patch
synthesized at 75 MHz, and on commit 46c0d64 the flow's copy of the 90 MHz netlist, its replacement, was missing.

======== ======================= ================= ============================================
Run      Configuration           Verdict           Open
======== ======================= ================= ============================================
R40      ``roi_reducer_g90``     SIGNOFF OPEN      goals: die area, 28 checks passed
R41      ``roi_reducer``         SIGNOFF OPEN      goals: die area, 28 checks passed
R42      ``roi_reducer_g90_eco`` SIGNOFF OPEN      goals: die area, 29 checks passed
R43      ``roi_reducer_eco``     SIGNOFF OPEN      goals: die area, 29 checks passed
======== ======================= ================= ============================================

The lock check had no locked files beside the clone and was not applicable there; ``signoff lock`` passes in the
project's checkout. The base's layout is R39's with the mcon obstructions: the same synthesized netlist (41,217
cells), the same placement and, since the slew ECO found no pin over 0.95 ns and changed nothing, the routes of
R39's second global route.

===================================================== ===================== ===================== ======================
Figure                                                R40 (90 MHz)          R41 (75 MHz)          R36 (release 1.2)
===================================================== ===================== ===================== ======================
setup slack, func, ss_100C_1v60                       +0.165 ns             +2.387 ns             +1.176 ns
hold slack, worst (shift, ff_n40C_1v95)               +0.021 ns             +0.021 ns             +0.077 ns
placed cells, area                                    50,587, 514,791 um2   the same              47,994, 507,935 um2
wire length                                           2,717,864 um          the same              2,630,046 um
power, test=workload                                  99.4 mW               83.0 mW               81.7 mW
clock power                                           13.03 mW              10.91 mW              9.98 mW
SRAM power                                            53.6 mW (6 mW each    44.7 mW               44.7 mW
                                                      on top)
static IR drop, VDD and VSS                           1.64%, 1.52%          1.37%, 1.27%          1.37%, 1.27%
highest via4 current                                  1.93 mA a cut (78%)   1.61 mA a cut (65%)   1.99 mA a cut (80%)
met1 rail, worst segment                              18.6%                 15.5%                 15.1%
workload cycles                                       75,895                75,892                75,892
===================================================== ===================== ===================== ======================

The worst setup path at 90 MHz is ``cmp_tready`` to the compositor skid buffer's head, and the worst hold path the
ring's status request into the core's synchronizer in shift mode. The workload takes three cycles more at 90 MHz,
since the ring's handshakes at 50 ns land on other core cycles. Coverage reached 99.03% of lines and 97.77% of
branches, and the mutant check caught 26 of 30 and 17 of 20, in both runs. The project's checks on the routed base
passed: scan shift through every chain, the pass-through's two stages, the 1024 x 1024 frame (691,056 cycles), the
four-state reset check, the accumulate enables, the pin plan (323 pins equal) and the met1 rails.

Second revision
---------------

The metal-only stage mapped the patch, synthesized at 75 MHz, onto the base's spares::

    ECO new paths on the routes: slow setup 0.903 ns, hold 0.844 ns; fast setup 7.679 ns, hold 0.245 ns
    ECO spares used: 86 (1 and2_1, 28 buf_2, 13 buf_4, 1 nand3_1, 20 nand4_1, 2 nor2_1, 14 nor4_1, 7 or4_1), 1 gates found in place
    ECO identification: 0x524F4901 -> 0x524F4902, bits flipped: 0, 1
    ECO instances: 157963 as in the base, none added, removed, moved, resized or swapped

The stage's first estimate read -0.389 ns on the path to the second enable, with the new gates' slews before their
limit buffers. It took back two setup buffers that left the endpoint worse (FLW-1245) and kept a third, which moved
10 side loads, so the change's own setup mending ran on the grade's base. The planted runs on the same base passed
as required: ``eco-metal-bad`` stopped on both inputs, and ``eco-metal-mend`` mended the planted hold miss with a
``buf_2`` at the first enable and the planted load with a ``buf_2`` beside ``data_pair``.

============================================== ===================== =====================
Figure                                         R42 (90 MHz)          R43 (75 MHz)
============================================== ===================== =====================
setup slack, whole design                      +0.164 ns             +2.386 ns
hold slack, whole design                       +0.020 ns             +0.020 ns
new enable paths, setup at ss (sign-off)       +0.985 ns             +3.207 ns
new enable paths, hold at ff (sign-off)        +0.317 ns             +0.317 ns
power, test=workload                           99.5 mW               83.1 mW
static IR drop, VDD                            1.64%                 1.37%
frozen: base layers, clock tree, pins,         5 of 5, 0 changes     5 of 5, 0 changes
pin order, outline
cells added, removed, moved, resized           0, 0, 0, 0            0, 0, 0, 0
nets rerouted (sign-off)                       357                   357
faults caught                                  4 of 4                4 of 4
============================================== ===================== =====================

The worst new path at 90 MHz starts at ``u_buffer_0.capture_window_2[11]`` and ends at ``fit_enable_1``. The stage's
own extraction read +0.903 ns for it, 0.08 ns under sign-off's figure. The GDS of both revisions share every
front-end layer, via4 and met5, and differ in li1 (13.09 um2, the pads of new mcon cuts), mcon, met1 to met4 and
the vias between them.

Not run in the release: ``eco-metal-mend-setup`` and ``eco-metal-diodes``, which are listed in signoff/pending
with their figures from R39 and R38. The stage's own timing of the whole base, with its own extraction and
``test_mode`` and ``scan_en`` left free as in the flow, reads -0.39 ns at ``dose_gain[14]/SET_B`` before and after
the change. Sign-off passes every setup and recovery check there. The cause was not traced and is listed as a
weakness of the stage's report.

