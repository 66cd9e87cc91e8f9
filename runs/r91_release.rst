R91 to R96: release 1.6
=======================

Release 1.6 holds the reference port after the frame's last stitch-pass reference beat, takes the shift constants
off after the clock tree's shift-mode hold repair (R88), gives every configuration a new ``ID``, and changes the
metal-only stage's choice of spares (R89, R90). We ran ``make signoff FLOW_THREADS=8 G90_BASE_RUN=R91 BASE_RUN=R92
G90_ECO_RUN=R93 ECO_RUN=R94 M4_RUN=R95 M4_ECO_RUN=R96`` on a clean clone of commit 163962c. It ended with exit code
0 after 178 minutes, beside a CI run of the same commit for its first 13 minutes. It rebuilt both designs from
the RTL to GDS, made both second revisions by the metal-only stage, ran the project's checks, the stage constraint
check among them, and ran the sign-off command with ``--record`` on all six configurations:

====== ======================== ============================ ==========================================
Run    Configuration            Verdict                      Open
====== ======================== ============================ ==========================================
R91    ``roi_reducer_g90``      SIGNOFF OPEN, 27 passed      outline goal, mutants (25 of 30)
R92    ``roi_reducer``          SIGNOFF OPEN, 27 passed      outline goal, mutants (25 of 30)
R93    ``roi_reducer_g90_eco``  SIGNOFF OPEN, 28 passed      outline goal, mutants (25 of 30)
R94    ``roi_reducer_eco``      SIGNOFF OPEN, 28 passed      outline goal, mutants (25 of 30)
R95    ``roi_reducer_m4``       SIGNOFF PASS, 29 passed      none
R96    ``roi_reducer_m4_eco``   SIGNOFF PASS, 30 passed                      none
====== ======================== ============================ ==========================================

The verdicts are release 1.5's (R80 to R85). The base layouts repeat the trial R89 exactly.

Figures against release 1.5
---------------------------

====================================== ========================== ==============================
Figure                                 Release 1.5 (R74 to R79)   Release 1.6 (R91 to R96)
====================================== ========================== ==============================
Base setup slack, 90 MHz               +0.201 ns                  +0.086 ns
Base setup slack, 75 MHz               +2.423 ns                  +2.308 ns
Base hold slack                        +0.133 ns                  +0.142 ns
Base recovery and removal (sign-off)   not read                   +3.882 ns (ss), +0.369 ns (ff)
Base power, 90 and 75 MHz              89.36 and 74.57 mW         90.29 and 75.35 mW
Base IR drop VDD, 90 and 75 MHz        1.56% and 1.30%            1.55% and 1.30%
Base cells, synthesized and placed     41,437 and 51,744          41,334 and 53,075
Base cell area                         516,938 um2                527,008 um2
Second revision setup, 90 MHz          +0.183 ns                  +0.084 ns
Second revision power, 90 and 75 MHz   89.40 and 74.61 mW         90.33 and 75.38 mW
Base second revision's spares          115                        112 (63 gates, 49 buffers)
Derivative setup and hold slack        +1.401 and +0.144 ns       +1.420 and +0.143 ns
Derivative recovery and removal        not read                   +7.644 ns (ss), +0.176 ns (ff)
Derivative power                       48.29 mW                   47.77 mW
Derivative IR drop VDD                 0.40%                      0.39%
Derivative cells, synthesized, placed  37,589 and 45,397          37,462 and 45,408
Derivative second revision's spares    55                         53 (46 gates, 7 buffers)
Derivative second revision's power     48.33 mW                   47.81 mW
Workload cycles, base and derivative   75,892 and 80,926          75,892 and 80,926
New enable paths, base, 90 MHz         setup +0.481, hold +0.598  setup +0.844, hold +0.424
New enable paths, derivative           setup +5.149, hold +0.392  setup +3.980, hold +0.430
Capture margin, base and derivative    0.043 and 0.059 ns         0.036 and 0.059 ns
====================================== ========================== ==============================

The base is 1,331 cells and 10,070 um2 larger after placement, and 0.93 mW (1.0%) above release 1.5 at 90 MHz. The
flow's change alone accounts for part of it: on release 1.5's RTL the flow with the shift constants taken off routed
51,903 cells against 51,459 without, counted without fill, decap and tap cells (236 more buffers and 117 more
inverters), and 147 buffers drive reset pins
directly against 88, since global routing's repairs now see both reset trees and the test pins. The rest follows
from a new synthesis of the changed RTL and a new placement. The power difference was not split further. Both
grades stay within their power goals (91.7 and 76.5 mW).

The base's worst setup path at 90 MHz is now ``dma_live_tvalid`` into the live stream's skid buffer, +0.086 ns
against release 1.5's +0.201 ns on the live pixel's broadcast. Both are positive, and the integration notes name the
new path under Known limits.

Excerpts
--------

The base at 90 MHz, R91::

    setup/func/ss_100C_1v60 0.085709 ns (at least 0), dma_live_tvalid to u_stream_input.u_live_buffer.skid_data[9]$_DFFE_PP_/D
    recovery/func/ss_100C_1v60 3.8815 ns (at least 0), u_core_reset.stage_2$_DFF_PN0_/Q to u_tile_loader.ref_column[2]$_DFFE_PP0P_/RESET_B
    SIGNOFF OPEN roi_reducer_g90 (not signed off): 27 passed; open: mutants, goals

The base's second revision, stage log and R93::

    ECO spares used: 112 (1 a311oi_1, 1 and2_1, 5 and3_1, 2 and4_1, 27 buf_2, 22 buf_4, 4 inv_1, 3 inv_2, ...), 1 gates found in place
    ECO identification: 0x524F4907 -> 0x524F4908, bits flipped: 0, 1, 2, 3
    ECO instances: 160445 as in the base, none added, removed, moved, resized or swapped
    SIGNOFF OPEN roi_reducer_g90_eco (not signed off): 28 passed; open: mutants, goals

The derivative and its second revision, R95 and R96::

    SIGNOFF PASS roi_reducer_m4: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    ECO spares used: 53 (2 and3_1, 1 and4_1, 4 buf_2, 3 buf_4, 2 nand2_1, 16 nand4_1, 2 nor2_1, 7 nor4_1, 16 or4_1), 1 gates found in place
    ECO identification: 0x524F4D03 -> 0x524F4D04, bits flipped: 0, 1, 2
    SIGNOFF PASS roi_reducer_m4_eco: 30 passed; not applicable: lock, rebuilt, levels, record

Mutants
-------

The draws over all modules are release 1.5's, with the same survivors: 25 of 30 on the base (survivors 6, 7, 16, 26 and
31, listed in ``signoff/pending``) and 26 of 30 on the derivative. The control draws moved with the changed RTL text and catch 18
of 20 on both designs. Their new survivors (base 90 and 107, derivative 90 and 105) are explained in the
verification notes (Release 1.6). The mutant of the reference port's new logic in the base's control draw is caught
by ``reset_alone``.

Not run
-------

``make eco-metal-diodes`` and ``make eco-metal-mend-setup`` are outside ``make signoff``. Both were run afterwards in
the release checkout on R91's database and failed, as listed in ``signoff/pending``. The diode round placed 13
spare diodes, left 3 nets over the rule and found no free diode within 200 um of ``rebuffer1832/A``. The planted
setup miss of 10.1 ns no longer shows in the stage's estimate (+0.174 ns) and the routes end at +0.207 ns with every
setup buffer taken back, so that check no longer exercises the setup mending on this base. The derivative's diode
round and the releases before 1.5 were not run.
