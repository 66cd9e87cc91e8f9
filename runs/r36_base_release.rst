R36: the base revision with spare cells, release 1.2
====================================================

``make signoff`` ran on a clean clone of commit e1fa4e7 with an empty build folder, ``FLOW_THREADS=8``, and ended
with exit 0 after 43 minutes 55 seconds. The base differs from release 1.1's R30 in the ``ID`` drawn from 32 tie
cells and in 1,097 spare cells of 7,173 um2 (design plan, Spare cells and metal-only changes): the fitter island
(252), the reference buffers (70), the ring island (44) and 43 general groups of 17. Global routing ended with every
gcell edge within its free tracks (1,627 edges over the adjusted capacity by 2,497 tracks), so detailed routing
started with no edge short, as in R30, and ended with no violation. The first electrical run found no pin over the
slew limit, and the slew ECO left the layout as it was::

    ECO before: 0 pins over the slew limit, worst slew slack 0.229 ns
    ECO after: 0 pins over the slew limit, worst slew slack 0.215 ns

The whole run, recorded with ``--record``, ended::

    OPEN  goals        1 of 2 items passed: die_area_um2 3.4442e+06 (at most 3.3e+06) fail
    SIGNOFF OPEN roi_reducer (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt,
    levels, faults, record

The lock check had nothing to compare in the clone's folder and was run in the project's own checkout, where it
passed (``signoff lock``: 0 of 4 locked files missing or changed). The project's checks on the routed layout passed:
chain trace and scan shift through all eight chains, the pass-through's two stages on 72 bits, the 1024 x 1024 frame
(691,056 cycles), the four-state reset check, the accumulate enables apart, and the met1 rails (7,127 segments
within the limit, worst 15.1% on VDD by the IR solution).

The spares' cost against R30
----------------------------

R30's leakage and clock power were not recorded in release 1.1, so its layout was built again from commit ce73db6
to the routed database, without its slew ECO, and only sign-off's power check was run on it. It read 80.73 mW, as
R30 did, with 0.142 mW of leakage and 9.32 mW in the clock network.

======================================== ============== ==============
Figure                                   R30            R36
======================================== ============== ==============
spare cells                              0              1,097
synthesized cells                        38,664         38,573
placed standard cells                    46,296         47,994
cell area                                493,339 um2    507,935 um2
starting utilization                     38.5%          39.1%
power, test=workload                     80.7 mW        81.7 mW
clock network power                      9.32 mW        9.98 mW
leakage, tt_025C_1v80                    0.142 mW       0.142 mW
setup slack, func ss_100C_1v60           +1.408 ns      +1.176 ns
hold slack, worst (shift, ff_n40C_1v95)  +0.104 ns      +0.077 ns
wire length                              2,626,106 um   2,630,046 um
gcell edges short at detailed routing    0              0
IR drop, VDD / VSS                       1.37% / 1.27%  1.37% / 1.27%
======================================== ============== ==============

The cell area grew by 14,596 um2, of which the spares are 7,173. The rest is repair and clock buffers around the
fixed islands and on the spare flip-flops' clock branches, which take 0.66 mW more clock power. The spare cells draw
0.155 mW in all and less than 0.0001 mW of leakage at tt_025C_1v80. The worst setup path moved into the lane row
(``live_pixel[0]`` to lane 13's difference register, +1.176 ns); it was not traced further. Pins stayed on their
edges and within their spans, but the pin placer placed them anew from this placement, and 277 of 321 pins moved,
by up to 435 um (``dma_ref_tlast``).
