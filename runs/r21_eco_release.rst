R21: the second revision by functional ECO on R20, release 1.0
==============================================================

``make signoff`` built the second revision in the same clean run as R20 (commit b131c43), by the method of R16:
``eco/rtl.patch`` and ``eco/tests.patch`` applied to a copy of the frozen sources, synthesis of the patched RTL
(38,657 cells, the base's 8,517 registers), and ``flow/eco_functional.tcl`` on a copy of R20's routed and filled
database. The stage reported::

    ECO timing before: setup 2.275 ns, hold -0.050 ns
    ECO registers: 2 changed (u_gain_fitter.fit_enable_0, u_gain_fitter.fit_enable_1), 0 new
    ECO swept: 2 cells
    ECO timing after: setup 0.605 ns, hold 0.108 ns
    ECO added cone: 44 (1 nand3_1, 19 nand4_1, 1 nand4_2, 1 nor2_1, 1 nor3b_1, 14 nor4_1, 5 or4_1, 1 or4_2, 1 or4_4)
    ECO added repair: 56 (32 buf_1, 18 buf_2, 1 buf_4, 5 clkbuf_1)
    ECO added diode: 2 (2 diode_2)
    ECO removed: hold9445 sky130_fd_sc_hd__clkbuf_1
    ECO removed: hold10664 sky130_fd_sc_hd__clkbuf_1
    ECO cells: 102 added, 2 removed, 0 resized, 0 moved, 1 gates found in place
    ECO nets: 37 rerouted, 129 new

The timing lines are the stage's own estimate, not sign-off's, which read +0.074 ns of hold on the base. The change
again needs 44 gates and no flip-flop, for the reason given in R16, and the two removed cells are hold buffers on
the old enable nets. Unlike R16, the stage's antenna repair of the new nets placed two diodes. Sign-off counts 100
cells added, two fewer than the stage; we take the difference to be the diodes but did not confirm it.

Sign-off compared the layout with R20's final DEF under ``[frozen]``::

    PASS  frozen       4 of 4 items passed
    clock_tree 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    goals: cells_moved 0 (at most 300), cells_added = 100, die_area_um2 3.4442e+06 (at most 3.3e+06) fail
    SIGNOFF OPEN roi_reducer_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels,
    faults, record

Sign-off counts 460 nets rerouted, since the router also rewires neighbouring nets; the clock tree's cells, places
and sinks are unchanged.

=================================== ============= =============
Figure                              R20 (base)    R21 (ECO)
=================================== ============= =============
setup slack, func ss_100C_1v60      +1.572 ns     +0.298 ns
worst setup path                    a lane's      buffer_select to
                                    difference    fit_enable_1
hold slack, worst                   +0.074 ns     +0.074 ns
standard cells placed               47,759        47,859
cell area                           500,125 um2   500,651 um2
wire length                         2,843,120 um  2,851,880 um
power, test=workload                82.4 mW       82.4 mW
IR drop, VDD / VSS                  1.40% / 1.29% 1.40% / 1.29%
coverage, lines / branches          99.0% / 97.8% 99.0% / 98.5%
=================================== ============= =============

Equivalence: sign-off's equiv proved the final netlist equal to the patched synthesized netlist (8,525 of 8,525
register next states) and its rtl check matched the patched RTL, and the equivalence checker proved the netlist
written from the ECO's DEF equal to the patched RTL in functional mode, with exit code 0. The project's checks on
the ECO layout passed: chain trace and scan shift through all eight chains, the pass-through's two stages on 72 bits
and the accumulate enables apart. The four-state reset check ran on the patched RTL, for the reason given in R16.
The ECO bench (twelve runs) passed on the RTL and on the final netlist.

After the release run, the 1024 x 1024 frame with sixteen tiles was added to the second revision's checks (commit
f74197a) and run on R21's patched RTL against the second revision's model: 691,056 cycles, every output beat and
register equal to the model's (``FIT`` reads 0x00004520, as in the base). The four-state reset check was also
added on each layout's netlist (commit 8752217), where each chain ends on a flip-flop without reset, so ``scan_out``
is taken as data there. On R20's and R21's routed netlists no control output was unknown in the 400 cycles after
reset, and both runs without reset failed as they must.

The stage's counts against sign-off's
-------------------------------------

After the release we compared R20's final DEF with R21's, fill, decap and tap cells apart, and read the ECO stage's
log and sign-off's frozen items, to explain why the stage reports 102 cells added and 37 nets rerouted with 129 new,
where sign-off reports 100 cells added and 460 nets rerouted.

Cells. R21 holds 102 cells that R20 lacks, and lacks two that R20 holds. No cell moved, and only fill cells changed
their master.

==================== ===== ==========================================================================
Cells                Count Names and masters
==================== ===== ==========================================================================
cone gates           44    ``eco_cell_*``, the masters of the stage's cone line
repair buffers       56    52 ``load_slew*`` and 4 ``rebuffer*``: 32 buf_1, 18 buf_2, 1 buf_4, 5 clkbuf_1
antenna diodes       2     ``ANTENNA_*``, diode_2, both on the existing net ``net9562``
removed              2     the hold buffers ``hold9445`` and ``hold10664`` (clkbuf_1)
==================== ===== ==========================================================================

The diodes did not come from the stage's own antenna loop, which ran no round. The router placed them in its
antenna repair at the end of detailed routing, where it also rerouted 15 nets with jumpers. Sign-off's 100 equals
the 44 gates and 56 buffers, so it leaves out the two diodes, as it leaves out fill and tap cells. The difference
is therefore the diodes, as the record above supposed. In R23, where the router placed no diode, sign-off's count
equals the stage's (169).

Nets. The stage counts its nets before routing and by their pins. Its 37 rerouted nets are existing nets whose pins
changed and which still had wires, which the stage removed. Its 129 new nets are the nets without wires at that
point: the 100 nets that are new in the DEF (44 outputs of cone gates and 56 of repair buffers), and 29 existing
nets whose wires the electrical repair (25) and the timing repair (4) had already removed when they buffered them.
So the stage handed the router 166 nets, 66 of them existing ones.

The DEFs show what the router did besides. Of the 50,019 nets in both, 363 have other wires:

* 67 with other pins: the stage's 66, and ``net9562``, which gained the two diodes during routing
* 296 with the same pins, which the router rerouted on its own: wires that the incremental global route took off
  13 nets, the neighbours that detailed routing moved to clear the 432 shorts and spacing violations of its first
  pass, where new wires met old ones, and the jumpers of the antenna repair. Five of them differ only in the order
  of their segments.

With the 100 new nets that makes 463 nets, or 458 when a change of segment order alone is left out. Sign-off's 460
lies between; we did not trace which nets make up the remaining difference. The stage's figures are the nets it
chose to reroute, and sign-off's include the router's own rerouting of neighbours, so the two measure different
things. The [frozen] table sets no limit on rerouted nets, and the clock tree, pins, pin order and outline were
unchanged.
