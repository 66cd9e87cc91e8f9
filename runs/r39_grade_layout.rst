R39: the grade's layout, its region budget and a merged mcon cut
================================================================

R39 is the first layout with every setting of the 90 MHz grade: the ports from the pin plan, the macros at release
1.2's places, the region budget below and two via4 cuts at every met4 crossing of the margins and channels. It was
placed, routed and judged by a whole sign-off run at 90 MHz before the release runs.

Region budget
-------------

With the ports fixed by the pin plan, R38's nine regions over 60% stayed over at release 1.2's blockages. Each trial
below is placed and checked by the floorplan check, and the ones that pass it are routed globally:

======================================================= ============================= ===================================
Blockages (central, margins, channel B; fence depth)    Floorplan check, highest      Global routing
======================================================= ============================= ===================================
55, 55, 40%; 150 um                                     58.8%, fitter input 54.0%     1,773 edges short
55, 55, 30%; 150 um                                     59.5%                         1,246 edges short
55, 55, 40% away from a 120 um mouth band at 12%; 60 um 58.3%                         1,838 edges short
same, channel B 22%                                     59.0%                         54 edges short
54, 54 or 53, 55 with any channel B                     no legal placement (GPL-0301)
55, 55, 12%; 60 um                                      59.9%                         none short
55, 54, 12%; 60 um (R39)                                59.8%, fitter input 50.5%     none short
======================================================= ============================= ===================================

Every trial with more cells in channel B was short at the same place, (1048.8, 648.6) um, the top of channel B's
south strip beside c2, where every net between the channel and the central channel turns out of its mouth. The
central channel and the margins fill to the same 58 to 60% whatever the blockages, about 8% over them, because the
placer runs out of room at any lower figure. The lever that gave room was the pass-through fences: at 60 um in place
of 150 um they leave about 18,000 um2 of the east margin to the lanes, and the east margin's strips went from 49 to
57%. The rows beside the accumulate enables are held at 36%, which gives 50.5% there.

Routed layout and sign-off at 90 MHz
------------------------------------

The layout routed with no gcell edge short at the start of detailed routing (2,792 edges over the adjusted capacity
by 4,419 tracks, all with free tracks) and no router violation. The whole sign-off run at 90 MHz passed 28 checks
and failed DRC, besides the outline goal and the record, which a scratch configuration cannot pass::

    FAIL  drc          3 of 4 items passed, 784 s
            fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (355.01, 929.13) in roi_reducer

========================================================== ==========================
Figure                                                     R39
========================================================== ==========================
setup slack, func, ss_100C_1v60                            +0.162 ns
hold slack, worst (shift, ff_n40C_1v95)                    +0.021 ns
cell area                                                  514,789 um2
power, test=workload at 11.111 ns                          99.4 mW, SRAMs 53.6 mW
static IR drop, VDD                                        1.64%
highest via4 current                                       1.93 mA a cut (78%)
========================================================== ==========================

The worst setup path is ``cmp_tready`` to the compositor skid buffer's head. The hold repair had put a
``dlygate4sd3_1`` on that input, which takes 1.24 ns of its 4.01 ns at the slow corner. The worst hold path is the
ring's status request into the core's synchronizer in shift mode.

The cut at (355.01, 929.13) is the router's ``L1M1_PR`` on the li1 of an ``sdfstp_1``'s ``SET_B``, 0.125 um from a
cut that the cell's own layout draws on the same li1 and its LEF leaves out. The two merge into one cut 0.295 um
long. The kit's layouts hold such cuts in 22 cells, the reset and set flip-flops among them. The routing setup now
puts an mcon obstruction over each placed one (1,105 in this layout, ``flow/mcon_blocks.tcl``). The layout routed
again from global routing with them passes DRC, routing and antennas, with setup +0.165 ns and hold +0.021 ns.

Second revision on this base
----------------------------

The metal-only stage ran on this base with the patch synthesized at 75 MHz and planted hold and load misses
(``make eco-metal-mend``). It mended both with spare buffers and ended with setup +0.879 ns and hold +0.052 ns on the
new paths by its own extraction, with 88 spares used and no cell added. With a setup miss of 10.1 ns to the
second enable planted as well (now ``make eco-metal-mend-setup``) it stopped at -0.013 ns: every buffer that it tried on a side branch
left the endpoint as it was or worse and was taken back. Not run on this base: the spare-diode run, the slew ECO
and the 75 MHz sign-off.
