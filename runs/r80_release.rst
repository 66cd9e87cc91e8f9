R80 to R85: release 1.5 from one commit
=======================================

Release 1.5's runs R74 to R79 came from commit 55c7504, and R79 was judged again on commit 6938084 after its IR
sources were filled in. We ran ``make signoff FLOW_THREADS=8 G90_BASE_RUN=R80 BASE_RUN=R81 G90_ECO_RUN=R82
ECO_RUN=R83 M4_RUN=R84 M4_ECO_RUN=R85`` on a clean clone of commit d440acd, so that all six verdicts come from one
commit. It ended with exit code 0 after 135 minutes, with nothing else running on the machine. It rebuilt both
designs from the RTL to GDS, made both second revisions by the metal-only stage, ran the project's checks and ran
the sign-off command with ``--record`` on all six configurations:

====== ======================== ============================ ==========================================
Run    Configuration            Verdict                      Open
====== ======================== ============================ ==========================================
R80    ``roi_reducer_g90``      SIGNOFF OPEN, 27 passed      outline goal, mutants (25 of 30)
R81    ``roi_reducer``          SIGNOFF OPEN, 27 passed      outline goal, mutants (25 of 30)
R82    ``roi_reducer_g90_eco``  SIGNOFF OPEN, 28 passed      outline goal, mutants (25 of 30)
R83    ``roi_reducer_eco``      SIGNOFF OPEN, 28 passed      outline goal, mutants (25 of 30)
R84    ``roi_reducer_m4``       SIGNOFF PASS, 29 passed      none
R85    ``roi_reducer_m4_eco``   SIGNOFF PASS, 30 passed      none
====== ======================== ============================ ==========================================

The layouts repeat R74 to R79 exactly. Of the 91 figures in each sign-off report, only the simulation time differs
from R74 to R78, and ``runs/signoff.csv`` was left unchanged by ``--record``. The generated tables differ from the
committed ones only in the run names, so the documents keep citing R74 to R79. The one other difference is the
derivative's second revision, whose mutant check caught 27 of 30 in R85 against 26 in R79. Its mutant 9 (the
window gate's reset term) survived in R79 and was set aside in R85, because sign-off's analysis of unused reads
finished inside its 16 s of CPU time this time. The same mutant survives in the derivative's own run R84. Both
scores pass.

Excerpts
--------

The base at 90 MHz, R80::

    SIGNOFF OPEN roi_reducer_g90 (not signed off): 27 passed; open: mutants, goals
    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    capture_clocks: every capture clock at or before its clk0, least margin 0.043 ns

The base's second revision at 90 MHz, R82::

    ECO new paths on the routes: slow setup 0.436 ns, hold 1.159 ns; fast setup 7.634 ns, hold 0.316 ns
    ECO identification: 0x524F4905 -> 0x524F4906, bits flipped: 0, 1
    ECO instances: 159400 as in the base, none added, removed, moved, resized or swapped
    SIGNOFF OPEN roi_reducer_g90_eco (not signed off): 28 passed; open: mutants, goals

The derivative and its second revision, R84 and R85::

    capture_clocks: every capture clock at or before its clk0, least margin 0.059 ns
    SIGNOFF PASS roi_reducer_m4: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    ECO spares used: 55 (3 buf_2, 8 buf_4, 2 nand3_1, 16 nand4_1, 2 nor3_1, 4 nor4_1, 20 or4_1), 1 gates found in place
    ECO identification: 0x524F4D01 -> 0x524F4D02, bits flipped: 0, 1
    ECO instances: 139283 as in the base, none added, removed, moved, resized or swapped
    SIGNOFF PASS roi_reducer_m4_eco: 30 passed; not applicable: lock, rebuilt, levels, record

Trials beside the release
-------------------------

A mutant run of the base with ``patience = 4`` in its configuration (``signoff run signoff/roi_reducer.toml --only
mutants`` on commit d440acd, 248 s) gave the same 25 of 30. The five survivors' proofs ran with the same limits of
20 s and 16 s of CPU time as without the setting, so it was not kept.

``make m4-eco-metal-diodes`` ran in the release clone on R85's base database after the release. With the router's
antenna cure off, the first route left 35 pins on 26 nets over the antenna rule. Of these nets, 23 carry the tile's
captured words (``net1255`` to ``net1305`` and ``net5222``), to which the change adds the range checks' loads in
the fitter island, and which run on to the read stage at the hub and to the fitter's pixel registers. It stopped
before placing a diode::

    [ERROR FLW-1236] No free spare diode lies within 200 um of u_core.u_buffer_0.u_read_stage.live_high\[14\]$_DFF_P_/D, which breaks the antenna rule on met3.

The derivative's spare diodes stand in the fitter island and one in each general group, none within 200 um of the
hub's read stage. The second revision itself routes with the router's bridges and no antenna violation (R85's
antenna check).

Two trial layouts of the derivative in a scratch checkout then moved part of the fitter island's 32 diodes, so that
the spare set keeps its kinds and counts, and ran the derivative's flow, its metal-only stage and ``make
m4-eco-metal-diodes`` with the new groups among the stage's islands. Neither was adopted:

====== ======================================================= ============================================
Run    Diodes                                                  Spare-diode round
====== ======================================================= ============================================
R86    16 beside the read stage's live word registers, 16 in   17, 7, 4 and 2 nets over the rule, stopped
       the island                                              after three rounds (FLW-1224)
R87    14 beside the read stage, 12 beside the fitter's south  21 and then 10 nets over the rule, which the
       pixel row, 6 in the island                              free diodes within 200 um could not all
                                                               serve (FLW-1237)
====== ======================================================= ============================================

A diode beside a violating pin often left its net over the rule, for example ``net1304`` at 2.59, 2.33 and then
2.24 times the met3 limit with a diode 30 to 52 um from the pin in each round of R86. We did not trace where the
router tied each diode in, so why one diode did not cure such a net is not known. The captured words that the
change taps run on met3 from the capture row to the hub, and with the router's cure off they need more diodes than
the spare set's 32. The trials changed no committed file.

What was not run: ``make eco-metal-diodes`` and ``make eco-metal-mend-setup`` inside ``make signoff`` (both stand in
``signoff/pending``), and the lock check, which had nothing to compare in the clean clone's folder and passes in the
project's checkout.
