R37: the second revision by metal-only ECO on R36, release 1.2
==============================================================

``make signoff`` built the second revision in the same clean run as R36 (commit e1fa4e7): ``eco/rtl.patch`` and
``eco/tests.patch`` on a copy of the sources, synthesis of the patched RTL, and ``flow/eco_metal.tcl`` on a copy of
R36's routed and filled database. The stage reported::

    ECO registers: 2 changed (u_gain_fitter.fit_enable_0, u_gain_fitter.fit_enable_1)
    ECO spares: 868 free in the islands fitter, reference and the general groups
    ECO new paths on the routes: slow setup 2.754 ns, hold 1.225 ns; fast setup 9.739 ns, hold 0.360 ns
    ECO spares used: 93 (1 and2_1, 39 buf_2, 9 buf_4, 1 nand3_1, 20 nand4_1, 2 nor2_1, 14 nor4_1, 7 or4_1),
    1 gates found in place
    ECO spare buffers for mending: 48 for limits
    ECO identification: 0x524F4901 -> 0x524F4902, bits flipped: 0, 1
    ECO nets: 192 rerouted, 192 with other pins than the base
    ECO antenna rounds: 0
    ECO router violations: 0
    ECO instances: 154409 as in the base, none added, removed, moved, resized or swapped

The change took 45 gates of the fitter island and 48 buffers, 38 of them beside the reference pixels' drivers. The
timing lines are the stage's own extraction; sign-off's follow. Both runs of the stage that must stop did stop, on
a missing ``or4_1`` without the islands and on the spare moved before the instance check.

Sign-off compared the layout with R36's final DEF::

    PASS  frozen       5 of 5 items passed
    base_layers 0 changes, clock_tree 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0); nets_rerouted 332
    PASS  faults       4 of 4 items passed
    SIGNOFF OPEN roi_reducer_eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels,
    record

Its one open item is the outline goal. Sign-off's nets_rerouted counts 332 against the stage's 192; the difference
is neighbours that the router rewired, as in R31. ``make mask-layers`` found the front-end layers, via4 and met5
the same in both revisions' GDS, with 154,409 kit cell instances the same in both, and differences only in li1
(12.87 um2, the pads of new mcon cuts), mcon, met1 to met4 and the vias between them (integration notes, Revisions
and masks). The project's checks on the ECO layout passed: scan shift, pass-through, the four-state reset check,
the 1024 x 1024 frame against the second revision's model, the accumulate enables apart, the equivalence checker's
proof of the routed netlist against the patched RTL, and the met1 rails.

==================================== ============= ============= =============
Figure                               R31 (1.1)     R36 (base)    R37 (ECO)
==================================== ============= ============= =============
cells added, removed, moved, resized 140, 20, 2, 0 n/a           0, 0, 0, 0
new enable path, setup at ss         +3.114 ns     n/a           +2.754 ns (stage)
setup slack, func ss_100C_1v60       +1.408 ns     +1.176 ns     +1.176 ns
hold slack, worst                    +0.104 ns     +0.077 ns     +0.079 ns
wire length                          2,635,210 um  2,630,046 um  2,643,530 um
power, test=workload                 80.7 mW       81.7 mW       81.7 mW
IR drop, VDD / VSS                   1.37% / 1.27% 1.37% / 1.27% 1.37% / 1.27%
ID register                          0x524F4902    0x524F4901    0x524F4902
==================================== ============= ============= =============

Every other check of the second revision passed, bench and gate-level simulation of the routed netlist (24 items)
among them, with coverage at 99.0% of lines and 98.5% of branches and the mutants at 26 of 30 and 17 of 20. The
new enable path was not read from sign-off's own report; its slack there is above the design's worst, +1.176 ns.
