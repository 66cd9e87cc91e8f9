R67 to R73: both second revisions through the metal-only stage
===============================================================

Release 1.5's trials left both second revisions short in the metal-only stage: the base's for want of spare
inverters, ``nand3_1`` and ``nor3_1`` (R63), the derivative's on the slew of the fitter's new inputs (R65, R66).
These runs take both through the stage. Each ran in a scratch checkout of the commit named, as the flow to GDS, an
electrical sign-off run, the repair round and the metal-only stage, so they are trials.

====== ========================== ========== ===================================================================
Run    Design                     Commit     Result
====== ========================== ========== ===================================================================
R67    derivative                 7c86d12    stage stopped: no spare buffer within 75.3 um of a reference driver
R68    base, 90 MHz               7c86d12    stage stopped: new enable path -0.276 ns after three rounds
R69    base, 90 MHz               61caedd    stage passed, new path +0.082 ns; whole sign-off run of the base
R70    derivative                 61caedd    stage stopped: 20 ``or4_1`` needed, 18 free
R71    base, 90 MHz               a884416    global routing 72 gcell edges short at channel B's south mouth
R72    derivative                 a884416    stage passed, new path +4.612 ns, worst new-net slew 0.839 ns
R73    base, 90 MHz               a4e9f39    stage passed, new path +0.436 ns, worst new-net slew 0.820 ns
====== ========================== ========== ===================================================================

Captured data behind inverter pairs
-----------------------------------

In the derivative, repair carries each captured word from its capture row to the hub through a pair of inverters
(``rebuffer1316``, ``inv_1``, then ``rebuffer1317``, ``inv_6``, for tile bit 29 of R65). The stage looked for
copies of a net through buffers only, so the fitter's new gates were tied to the capture registers' own outputs,
500 to 820 um away, which no spare buffer could mend. The stage now follows buffers and inverters from a net's root
and gives each new input the nearest copy of its own polarity, and an input that needs the complement takes an
existing copy of the other polarity before a spare inverter. Run on R65's database with spare inverters allowed from
the general groups, the stage then passed its routed checks with the worst new-net slew at 0.941 ns. Gates of the
patched netlist with the same kind and inputs now take one spare between them.

R67 and R70: the reference drivers
----------------------------------

The reference buffers stood in one 60 um band at the centre of the 32 gates that drive the reference pixel
registers. In R67 the last of those gates (an ``o21ai_0``) still broke the slew limit after two buffers, and the
nearest free one stood 75.3 um away::

    [WARNING FLW-1244] No spare buffer mends the limits of u_core.u_gain_fitter._1571_: the nearest free spare
    buffer to its driver stands 75.3 um away, beyond all its loads.

Each driver now has a ``buf_4`` and a ``buf_2`` with their own tie cell beside it (96 cells in place of 70), and the
floorplan check holds each within 20 um of its nearest driver. R70 then stopped on the island's ``or4_1`` count,
20 needed against 18, which became 24.

R68: the base's cones
---------------------

Synthesized from the island's gate kinds, the patched RTL merged the range checks into the multiplexer of the
reference word, so the stage found no equal net at the pixel registers and rebuilt the multiplexer from spares:
125 gates, 45 of them inverters. With an island large enough for them (R68) the new enable path stood at -0.121 ns
at 90 MHz before mending and at -0.276 ns after three rounds of buffers for limits::

    [ERROR FLW-1222] Three rounds of spare buffers left the change short: limit {eco_net_193 ...
    u_gain_fitter.eco_net_194 ...} setup {...}

The second revision's patch now keeps the four pixel words that the input stage loads as nets of their own (``(*
keep *)``), and the pixel registers load them. The range checks then start from the pixel registers' data nets,
and the change takes 56 gates in the base and 44 in the derivative:

============== ========== =========== ============================================================
Design         Gates      Buffers     Kinds
============== ========== =========== ============================================================
base (R73)     56         59          17 ``or4_1``, 13 ``nand4_1``, 6 ``nor2_1``, 5 ``nand2_1``,
                                      5 ``and3_1``, 2 each of ``a21oi_1``, ``inv_1``, ``nor4_1``,
                                      1 each of ``and2_1``, ``nor3_1``, ``o21ai_0``, ``or3_1``
derivative     44         19          20 ``or4_1``, 16 ``nand4_1``, 4 ``nor4_1``, 2 ``nand3_1``,
(R72)                                 2 ``nor3_1``
============== ========== =========== ============================================================

R69's whole sign-off of the base at 90 MHz passed every check but the record (its wire length of 2.867 m against
release 1.4's 2.764 m), the mutants and the outline goal, with setup +1.055 ns, hold +0.138 ns, 89.29 mW and 1.56%
IR drop.

R71: the island's size
----------------------

The island that held room for R68's mapping (about 90 cells more) left global routing short at channel B's south
mouth, beside the enables::

    [INFO GRT-9011] Tightest area (1048.8, 648.6) (1076.4, 676.2) um: 210% of what detailed routing can fill
    [ERROR GRT-0116] Global routing finished with congestion.

The island went back to release 1.4's small gates, with 24 ``or4_1`` and 8 ``nor2_1`` (314 cells with its ties),
and R73 routed and passed the stage.

============================== ================= ================= ================= =================
Figure                         R68 (base)        R73 (base)        R67 (derivative)  R72 (derivative)
============================== ================= ================= ================= =================
Gates of the change            125               56                53                44
New enable path, stage, ss     -0.276 ns         +0.436 ns         not reached       +4.612 ns
Worst new-net slew, ss         not reached       0.820 ns          1.010 ns, stopped 0.839 ns
Spare buffers for limits       stopped           59                stopped           19
============================== ================= ================= ================= =================

The whole sign-off of R72 and R73 was stopped when the release run started, so neither has a sign-off figure of its
own. The release runs R74 to R79 carry them.
