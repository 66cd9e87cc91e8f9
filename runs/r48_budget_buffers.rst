R48: region budget and spare buffers for the change
===================================================

R48 took three layouts. Each was placed and checked by the floorplan check before it was routed.

================================================ =================== ============================================
Budget (central, channel B, east margin)         Highest region      Outcome
================================================ =================== ============================================
55, 16, 54% (R47)                                60.1% (channel A)   floorplan check fails
54.8, 17, 54%                                    n/a                 global placement 0.13% over the rows
54.8, 19, 54%                                    60.6% (west margin) floorplan check fails                   
54.3, 19, 56%                                    59.5% (south east)  passes; fitter input 49.3%
================================================ =================== ============================================

The placer fills the central channel's pieces about 5 points over their blockage figure and leaves the east margin
below its own, so the budget moves cells from the central channel to the east margin and channel B. Channel B's
halves place at 21%, under the 22% at which R39 left gcell edges short at its south mouth, and global routing of the
chosen budget ended with no overflow.

The metal-only stage's antenna run on the first routed layout of this budget, with the buffers in channels A and C
only, stopped again on limits::

    [WARNING FLW-1244] No spare buffer mends the limits of eco_net_86: the nearest free spare buffer to its driver
    stands 479.9 um away, beyond all its loads.
    [ERROR FLW-1231] No spare buffer mends the limits of 1 nets: eco_net_86.

A copy of the stage that printed the net's pins showed a buffer of a channel B group (``spare_g13_002_buf_2``)
driving one buffer of a channel C group 475 um away, since channel B's groups had no buffer left.

The stage's limit repair put each buffer at the driver, which on a long net only moves the long wire to the
buffer's output. Every group in channels A to C now holds six ``buf_2`` and two ``buf_4`` more, and the repair takes
the free buffer nearest a point 40% of the way from the driver to the loads, where it stands nearer the loads than
the driver. After three rounds, a net that is over the estimate's 70% share but under the limit goes to the check
on the routes. The antenna run then passed::

    ECO spares used: 122 (... 45 buf_2, 16 buf_4, 12 diode_2 ...)
    ECO spare buffers for mending: 60 for limits, 1 for setup
    ECO antenna rounds: 3, violations 8 -> 2 -> 2 -> 0
    ECO router violations: 0
    ECO instances: 158594 as in the base, none added, removed, moved, resized or swapped

The planted hold and load misses of ``make eco-metal-mend`` were no misses on this base (+0.216 ns of hold at the
first enable against a 0.5 ns minimum, and the pair flag at 51% of 0.015 pF), so they were raised to 0.8 ns and
0.009 pF, and the target passed with one hold buffer and one load buffer. ``make eco-metal-mend-setup`` still fails,
at -0.292 ns after two rounds (FLW-1226).

Sign-off on the layout of the chosen budget before the channel buffers (power, slack): 88.39 mW at 90 MHz and
73.77 mW at 75 MHz, setup +0.674 ns at 90 MHz, hold +0.076 ns.
