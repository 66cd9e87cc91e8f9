R23 and R24: the second revision with its own ID, by functional ECO on R20
===========================================================================

The second revision now reads ``ID`` 0x524F4902. In the patched RTL this changes bits 0 and 1 of the ring node's
read value, and the equivalence check of the base netlist against the patched RTL named these two registers as
points that differ, besides the two accumulate enables. The ECO stage copies the cones of all four registers into
a copy of R20's routed and filled database, the one of release 1.0, which was not rebuilt. Synthesis of the patched
RTL gave 38,829 cells.

R23 is a whole sign-off run of the second revision's configuration, without ``--record``, on the layout of commit
dddf049. It ended in SIGNOFF FAIL on the slew check alone:

* a clkbuf_1 that the electrical repair inserted drove a cone gate of the enables at 1.17 ns against 1 ns, at
  ss_100C_1v60 in both modes
* the router had led that net round congestion to about twice its placement length, which the stage's placement
  estimate did not see

The stage's repairs now take no 1x buffer (commit 5f943a3). R24 is the stage on the same base with that change,
followed by a sign-off run of the frozen, electrical, slack and goals checks only. Its goals check erred because
such a run measures neither the bench's frame cycles nor the die area, so R24 is not a whole run.

Cells of the stage, from its log:

============================= ============= =============
Cells                         R23           R24
============================= ============= =============
ID cone (read value 0 and 1)  44 (33 + 11)  44 (33 + 11)
enable cone (0 and 1)         51 (23 + 28)  51 (23 + 28)
repair buffers                74            65, all buf_2
antenna diodes                0             1
removed                       23            23
moved                         1             7
nets rerouted, new            93, 203       109, 194
============================= ============= =============

The ID cone is the whole read multiplexer of the two bits, since synthesis rebuilt it, and its old gates and three
repair buffers were swept. The removed cells are these 18 gates, the three buffers and the two hold buffers on the
old enable nets. The moved cells are flip-flops, buffers and a tie cell next to new buffers, each shifted by
1.38 um and the tie cell by 12.4 um. The electrical repair's own legalization moved them although they were held.
Locking them in place for the repair was tried as well, and left a setup slack of -1.372 ns in the stage's
estimate, so it was not kept.

Sign-off's figures:

=============================== ============= ============= =============
Figure                          R21           R23           R24
=============================== ============= ============= =============
setup slack, worst              +0.298 ns     +0.240 ns     +0.292 ns
hold slack, worst               +0.074 ns     +0.075 ns     +0.075 ns
slew, pins over                 0             2             0
cells_added                     100           169           160
cells_removed                   2             23            23
cells_moved (at most 300)       0             1             7
nets_rerouted                   460           648           668
frozen                          4 of 4        4 of 4        4 of 4
verdict                         OPEN (goals)  FAIL (slew)   not a whole run
=============================== ============= ============= =============

In both runs sign-off's cells_added is the stage's count less the diodes. In R23 every other check passed,
among them the bench, coverage, mutants, gatesim, equivalence, the four faults of the enable logic, routing, DRC,
LVS and power, and the goals stayed open on the outline alone.

On R24's layout the project's checks passed (``make eco-checks``: chains, scan shift, pass-through, the reset check
on the netlist and the RTL, the 1024 x 1024 frame at 691,056 cycles and the accumulate enables apart), and the
equivalence checker proved the netlist from its DEF equal to the patched RTL in functional mode, with exit code 0.
The second revision's bench passed with twelve runs on the patched RTL (``make eco-bench``).

Not run on R24: a whole sign-off run, so its bench on the netlist, gatesim, routing, DRC, LVS, IR and power are not
judged on this layout.
