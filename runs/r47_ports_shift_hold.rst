R47: port buffers held, shift-mode hold repaired, the new cones' spares
=======================================================================

R47 is R46 with three flow changes and one of the spare set:

* every input port's buffer is held before timing repair, so hold repair delays only the loads that need it
  (design plan, Power recovery, Ports and crossings);
* hold is repaired once more with the shift constraints after the tree is built;
* the fitter island holds the kinds that the patch's cones now map to, and 32 diodes.

Sign-off's checks of the routed layout:

=============================== =========== =========== ===========
Figure                          R40         R46         R47
=============================== =========== =========== ===========
``power_mw`` at 90 MHz          99.42 mW    89.12 mW    88.89 mW
``power_mw`` at 75 MHz          83.03 mW    74.39 mW    74.18 mW
setup slack at 90 MHz (ss)      +0.165 ns   +0.221 ns   +0.873 ns
hold slack (worst mode, corner) +0.021 ns   +0.0005 ns  +0.035 ns
=============================== =========== =========== ===========

``cmp_tready`` is no longer the worst setup path, since its input buffer now stays a buffer. The worst hold path is
the ring's status request into the core's synchronizer in shift mode at ff, as in R40.

Two things failed. The floorplan check read the central channel's piece at channel A at 60.1% on the placed
design. The metal-only stage's antenna run mapped the change onto the new spares and then stopped::

    [ERROR FLW-1231] No spare buffer mends the limits of 2 nets: eco_net_84, u_gain_fitter.eco_net_83.

The change used 68 spare buffers for limits, 41 of them in the reference island and the rest in channel A's and
channel B's groups, which hold three buffers each, and the nets from the capture flip-flops in channel A to the
fitter then had no free buffer within reach. Both are taken up in R48.
