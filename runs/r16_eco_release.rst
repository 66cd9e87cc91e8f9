R16: the second revision by functional ECO, release 1.0
=======================================================

The second revision leaves pixels at 0 and 65535 out of the fit (interface specification, Second revision). ``make
signoff`` built it in the same clean run as R15 (commit ca19726): ``make eco-sources`` applied ``eco/rtl.patch`` and
``eco/tests.patch`` to a copy of the frozen sources, synthesis made the patched netlist (38,657 cells, the same
8,517 registers as the base), and ``flow/eco_functional.tcl`` worked on a copy of R15's routed and filled database.

What the stage did
------------------

The patch changes the D inputs of ``u_gain_fitter.fit_enable_0`` and ``fit_enable_1``. The stage copied their fan-in
cones from the patched netlist, stopping at nets that the database already has, rewired the two D pins and swept
the gates that then drove nothing: two hold buffers on the old enable nets. It placed the new gates at the mean of
their connections, held every other cell and net while it repaired the new nets, locked every other cell for the
legalization and routed incrementally::

    ECO registers: 2 changed (u_gain_fitter.fit_enable_0, u_gain_fitter.fit_enable_1), 0 new
    ECO swept: 2 cells
    ECO added cone: 44 (1 nand3_1, 20 nand4_1, 1 nor2_1, 1 nor3b_1, 14 nor4_1, 5 or4_1, 1 or4_2, 1 or4_4)
    ECO added repair: 56 (32 buf_1, 18 buf_2, 1 buf_4, 5 clkbuf_1)
    ECO removed: hold9445 sky130_fd_sc_hd__clkbuf_1
    ECO removed: hold10664 sky130_fd_sc_hd__clkbuf_1
    ECO cells: 100 added, 2 removed, 0 resized, 0 moved, 1 gates found in place
    ECO nets: 37 rerouted, 129 new

The customer estimated 40 to 80 gates and two flip-flops. The change needs 44 gates and no flip-flop: each pixel is
judged on the live and reference words that the same clock edge loads into the fitter's input registers, so the
judgement is combinational in front of the existing enable registers, and synthesis of the patched RTL has exactly
the base's 8,517 registers. Two flip-flops would be needed only to register the judgement a cycle earlier, which
timing does not call for. The 56 repair buffers drive the comparators' inputs from the buffer-select tree and the
long nets to the two enables. No flip-flop is added, so the clock tree and the scan chains are unchanged; the stage
can join new flip-flops to an existing clock leaf and the shortest chain, which was tried only on a scratch patch
outside the repository.

The first version of the stage repaired only slew and capacitance. On the same base it left the path from
``u_gain_fitter.buffer_select`` into ``fit_enable_1`` at -0.458 ns at ss (an or4_1 driving 33 fF took 1.87 ns),
so the stage now also runs a setup repair that may only size and buffer the new cells, with a margin of 0.6 ns.

Sign-off
--------

``signoff/roi_reducer_eco.toml`` includes the same locked limits, takes the patched netlist as ``files.synth``, and
compares the layout with R15's final DEF under ``[frozen]``::

    PASS  frozen       4 of 4 items passed
    clock_tree 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    SIGNOFF OPEN roi_reducer_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels,
    faults, record

The open goal is the outline, as for the base. The ECO's own goals pass: cells_moved 0 (at most 300), cells_added
100 (recorded). Sign-off counts 469 nets rerouted, more than the stage's 37, because the router also rewires
neighbouring nets, four clock nets' wires among them; the clock tree's cells, places and sinks are unchanged. The
frozen table has no except list, since the change adds no flip-flop and leaves nothing of the kept kinds changed.

=================================== ============= =============
Figure                              R15 (base)    R16 (ECO)
=================================== ============= =============
setup slack, func ss_100C_1v60      +1.577 ns     +0.254 ns
worst setup path                    a lane's      buffer_select to
                                    difference    fit_enable_1
hold slack, worst                   +0.073 ns     +0.073 ns
standard cells placed               47,753        47,851
cell area                           500,136 um2   500,651 um2
wire length                         2,843,421 um  2,852,105 um
power, test=workload                82.4 mW       82.4 mW
IR drop, VDD / VSS                  1.40% / 1.30% 1.40% / 1.30%
coverage, lines / branches          99.0% / 97.8% 99.0% / 98.5%
=================================== ============= =============

Equivalence: sign-off's equiv proved the ECO's final netlist equal to the patched synthesized netlist (8,525 of
8,525 register next states) and its rtl check matched the patched RTL; the equivalence checker proved the netlist
written from the ECO's DEF equal to the patched RTL in functional mode, with exit code 0. The project's checks on
the ECO layout passed: chain trace and scan shift through all eight chains, the pass-through's two stages on 72
bits, and the accumulate enables apart. The four-state reset check ran on the patched RTL, as it does for the base,
because the layout's chains end on flip-flops without reset, so ``scan_out`` is unknown after reset in any layout
netlist. The ECO bench (twelve runs, the fit_eco run with the four cases of the second revision) passed on the RTL
and on the final netlist.