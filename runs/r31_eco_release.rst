R31: the second revision by functional ECO on R30, release 1.1
==============================================================

``make signoff`` built the second revision in the same clean run as R30 (commit ce73db6), by the method of R21:
``eco/rtl.patch`` and ``eco/tests.patch`` applied to a copy of the frozen sources, synthesis of the patched RTL
(38,829 cells in the stage's netlist, 38,821 in sign-off's count), and ``flow/eco_functional.tcl`` on a copy of
R30's routed and filled database. Since release 1.0 the patch also gives the second revision its own ``ID``,
0x524F4902, so the stage copies the cones of four registers, the two accumulate enables and bits 0 and 1 of the
ring node's read value. An earlier run of the same flow on commit 13b0a9b wrote the same 14 figures to
``runs/signoff.csv``. The stage reported::

    ECO timing before: setup 1.847 ns, hold -0.030 ns
    ECO registers: 4 changed (u_gain_fitter.fit_enable_0, u_gain_fitter.fit_enable_1,
        u_register_ring.u_node.read_value[0], u_register_ring.u_node.read_value[1]), 0 new
    ECO swept: 20 cells
    ECO timing after: setup 1.374 ns, hold 0.120 ns
    ECO added cone: 95 (1 a2111oi_0, 3 a221oi_1, 5 a22o_1, ... 14 nor4_1, 1 o2111ai_1, 1 o21ai_0, 1 o31a_1, 5 or4_1)
    ECO added repair: 45 (45 buf_2)
    ECO cone of u_gain_fitter.fit_enable_0: 23
    ECO cone of u_gain_fitter.fit_enable_1: 28
    ECO cone of u_register_ring.u_node.read_value[0]: 33
    ECO cone of u_register_ring.u_node.read_value[1]: 11
    ECO cells: 140 added, 20 removed, 0 resized, 2 moved, 8 gates found in place
    ECO fill: 1636 removed for room, 1559 placed again
    ECO nets: 110 rerouted, 158 new
    ECO antenna rounds: 0

The timing lines are the stage's own estimate, not sign-off's. The cone line is shortened here; the log lists every
master. The 20 removed cells are 18 gates of the old read multiplexer of the two ``ID`` bits, which synthesis
rebuilt, and two repair buffers on its nets. The ``ID`` cone is 44 of the 140 added cells (33 + 11), the enable
cones 51 (23 + 28), and the repairs 45, all buf_2, since the repair takes no 1x buffer (R23).

Sign-off compared the layout with R30's final DEF under ``[frozen]``::

    PASS  frozen       4 of 4 items passed
    clock_tree 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    cells_added 140, cells_removed 20, cells_resized 0, cells_moved 2 (at most 300), nets_rerouted 459
    PASS  faults       4 of 4 items passed
    OPEN  goals        2 of 3 items passed: die_area_um2 3.4442e+06 (at most 3.3e+06) fail
    SIGNOFF OPEN roi_reducer_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels,
    record

Sign-off's cells_added equals the stage's count, since the stage's antenna repair placed no diode. In R21 the two
diodes made the difference of 102 against 100. Nets: comparing R30's and R31's final DEFs, 140 nets are new and 20
are gone, and 301 nets of both have other routed wires, 191 more than the 110 that the stage rerouted. Those are
neighbours that the router rewired, as in R21. Sign-off's 459 is 18 more than the 441 new and changed nets that the
DEFs give; its counting rule was not read.

The four faults of the new enable logic each failed the ``fit_eco`` run of the bench, as they must::

    eco_fault_even_reference  caught: frame 1 output beat 0, pixels 50506 50254, expected 50508 50257
    eco_fault_zero_only       caught: frame 0 output beat 0, pixels 19788 17820, expected 19752 17795
    eco_fault_shared_flag     caught: frame 0 output beat 0, pixels 19764 17810, expected 19752 17795
    eco_fault_live_only       caught: frame 0 output beat 0, pixels 14205 12596, expected 13879 12288

=================================== ============= ============= =============
Figure                              R21 (1.0)     R30 (base)    R31 (ECO)
=================================== ============= ============= =============
setup slack, func ss_100C_1v60      +0.298 ns     +1.408 ns     +1.408 ns
worst setup path                    buffer_select a seam        the base's
                                    to enable     difference    path
new enable path, setup              +0.298 ns     n/a           +3.114 ns
hold slack, worst (shift, ff)       +0.074 ns     +0.104 ns     +0.104 ns
cells added, removed, moved         100, 2, 0     n/a           140, 20, 2
synthesized cells                   38,649        38,664        38,821
cell area                           500,651 um2   493,339 um2   494,006 um2
wire length                         2,851,880 um  2,626,106 um  2,635,210 um
power, test=workload                82.4 mW       80.7 mW       80.7 mW
IR drop, VDD / VSS                  1.40% / 1.29% 1.37% / 1.27% 1.37% / 1.27%
highest via4 current a cut          1.98 mA       1.99 mA       1.99 mA
ID register                         0x524F4901    0x524F4901    0x524F4902
=================================== ============= ============= =============

The new enable path is the register ``buffer_select`` to ``fit_enable_1``, at +3.114 ns against R21's +0.298 ns.
R30's placement differs from R20's, and the two paths were not compared further. Bits 0 and 1 of the read value are
timed in the ring's 50 ns domain, at +41.97 ns. Every other check of the second revision passed: bench and gatesim
on the netlist, coverage, mutants (the base's seven survivors), equivalence of the final netlist with the patched
synthesized netlist and of the patched RTL, crossings, electrical, slack at every corner in both modes, routing,
antennas, DRC, LVS, IR and power. The project's checks on the ECO layout passed in the same run: chain trace and
scan shift through all eight chains, the pass-through's two stages on 72 bits, the reset check on the routed netlist
and on the patched RTL, the 1024 x 1024 frame at 691,056 cycles against the second revision's model, and the
accumulate enables apart. The equivalence checker proved the netlist from the ECO's DEF equal to the patched RTL in
functional mode.