R38: the current RTL at 11.111 ns
=================================

Release 1.2's base (R36) was synthesized and repaired for 13.333 ns. Timed at the 90 MHz grade's 11.111 ns on its
own routed layout and sign-off's extraction, it misses setup on 550 endpoints, by 1.046 ns at worst and 180 ns in
all::

    -1.046 u_sad_array.live_pixel[0] -> u_sad_array.g_lane[13].u_lane.difference[6]
    -0.762 u_stitch.u_pixel_1.u_seam.partial_high -> u_stitch.u_pixel_1.u_seam.product
    -0.654 u_sad_array.g_lane[].u_lane.difference -> u_sad_array.g_lane[].u_lane.sum
    -0.618 u_sad_array.g_lane[].u_lane.sum -> u_sad_array.g_lane[].u_lane.sum
    -0.511 u_gain_fitter.fit_enable_1 -> u_gain_fitter.u_cross_1.partial_low

The worst path spends 0.72 ns in the launching flip-flop and 1.35 ns in three buffers of the live pixel's broadcast
to the lanes. Lane 13's absolute difference then takes 8.5 ns in a ripple of 11 full adders and its end logic,
because synthesis at 13.333 ns had no reason to map it faster.

The same RTL was then synthesized, placed, given its clock tree and routed at 11.111 ns, with release 1.2's flow
and the ports still placed by the I/O placer (``build/g90s``). Synthesis gives 41,225 cells against 38,581 and
1.8% more area. Sign-off's slack check on that layout, with its own extraction:

=================================================================== ============ ==============
Stage                                                               Placed, ns   Sign-off, ns
=================================================================== ============ ==============
``fit_enable`` to the fitter's first product stage                  +1.05        +0.572
``dma_live_tvalid`` to the live skid buffer                         +1.98        +0.637
``cmp_tready`` to the compositor skid buffer's head                 +1.13        +0.731
stitch gain to the prediction's first product stage                 +1.13        +0.738
lane accumulate                                                     +1.21        +0.954
``live_pixel`` broadcast to the lanes' ``difference`` registers     +1.32        +1.116
worst, whole design                                                 +1.04        +0.572
hold, worst (shift mode, ff_n40C_1v95)                              n/a          +0.123
=================================================================== ============ ==============

The placed column is global placement with ideal clocks and placement parasitics. No stage is over the 9.47 ns
budget, so the RTL stays as it is. The broadcast path gained 2.16 ns from the faster adder alone.

The same run failed two checks that decide the grade's layout. The floorplan check read 60.2 to 60.5% in nine
regions of the central channel and the west margin, against the limit of 60%, and sign-off's clock check read a
clock-pin slew of 194 ps at tt_025C_1v80 against 150 ps on six of lane 15's ``difference`` registers. The metal-only
stage could not map the patch synthesized at 11.111 ns, whose enables use an ``or3_1`` and an ``and4b_1`` that no
spare provides (``FLW-1211``).

Not run on this layout: the rest of sign-off, the slew ECO and the project's checks.
