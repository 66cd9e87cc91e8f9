R34: buffers beside the reference pixels' drivers
=================================================

The first run of the metal-only ECO stage on a base with the fitter island alone (R33's layout) stopped before
routing::

    ECO estimate slow limits: 118 changed nets, 44 over 70% of a limit, worst slew 3.292 ns on u_gain_fitter._1791_,
    least load margin -0.0349 pF on u_gain_fitter._1791_
    [ERROR FLW-1231] The nearest free spare buffer to the driver of u_gain_fitter._1787_ stands 172.7 um away,
    beyond all its loads; no rewiring mends its limits.

The change taps the data inputs of the 64 pixel registers. The 32 reference pixel nets are driven by weak gates
(13 ``o21ai_0``, 7 ``o221ai_1`` and others) at x 1,040 to 1,083 um, about 150 um east of the fitter island, and
many were already near their capacitance limit. A buffer mends such a net only beside its driver, and the general
groups there hold three buffers each. Timing was not the problem: the new paths had +1.755 ns of setup at ss and
+0.237 ns of hold at ff before any mending.

48 ``buf_2`` and 16 ``buf_4`` were added beside those drivers, centred on the drivers' places after the first
global placement (1,069.0, 888.6 um) and held through the second, like the islands. Global routing then failed at
the same spot as in R33::

    [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 335% near
    (1048.8, 634.8) um. With 2029 tracks over 115% and 518 gcell edges short of free tracks ...

The held buffers sat in the central channel at channel B, where the cells that they pushed aside went south into
channel B's mouth. The drivers stay where the first placement put them (x 1,044 to 1,082 um there, 1,040 to 1,083
after the second placement), so the buffers now come after the second global placement, at the drivers' final
centre, and the legalizer fits them in. Placed so, the layout routed with no edge short and no router violation,
but the floorplan check read channel B's central part at 60.5% and c2's at 60.0%. A 45% blockage over a 60 um
square at the drivers' first places during the second placement keeps room for them: channel B then read 59.8% and
c2 59.6%, the check passed, and the layout routed with no edge short (1,802 edges over the adjusted capacity by
2,984 tracks) and 0 router violations. The project's timing of the filled layout read +1.226 ns of setup at ss and
+0.052 ns of hold before the slew ECO and its repairs.

On the layout with the buffers placed after the second placement (and without the room) the stage then closed::

    ECO new paths on the routes: slow setup 3.070 ns, hold 1.151 ns; fast setup 9.916 ns, hold 0.331 ns
    ECO spares used: 87 (1 and2_1, 33 buf_2, 9 buf_4, 1 nand3_1, 20 nand4_1, 2 nor2_1, 14 nor4_1, 7 or4_1),
    1 gates found in place
    ECO spare buffers for mending: 42 for limits
    ECO identification: 0x524F4901 -> 0x524F4902, bits flipped: 0, 1
    ECO nets: 189 rerouted, 189 with other pins than the base
    ECO router violations: 0
    ECO instances: 155563 as in the base, none added, removed, moved, resized or swapped

and sign-off's frozen (with ``base_layers``), equiv, placement and routing passed on its result, as did the
project's equivalence check of the routed netlist against the patched RTL and both runs of the stage that must
stop. R35 changed the flow once more before the release runs.
