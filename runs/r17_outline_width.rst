R17: the outline's area from a narrower die
===========================================

R10 to R12 took the outline's area from the central channel's height and did not route. The locked goal bounds the
die's area only, so R17 keeps R09's height and central channel of 295.63 um and takes the area from the width. In
R09's units picture channels A to C hold little beyond the capture columns, so we expected the narrower columns to
cost placement room but few of the tracks that R09 routes with.

At R09's height of 1,667.36 um a die of 3,300,000 um2 is at most 1,979.2 um wide, so the columns beside the macros
must give up 86.5 um. Channels A and C keep their 80 um, because their mouths carry the SRAMs' port-0 nets (R11
counted about 154 a mouth against about 185 tracks). The west margin went from 80 to 44 um (the ring's 36 pins
still fit above it, as in R11), channel B from 54 to 27 um (it faces only the tied-off port-1 edges) and the east
margin from 99.72 to 75.78 um (72 pass-through pins a side). The die is then 1,978.74 x 1,667.36 um, 3,299,283 um2
and 1.19:1, and the synthesized cells take 44.0% of the core outside the macros.

The frozen netlist went from synthesis to global routing at 8 threads with the committed flow of commit c00ccb3 and
these settings on the command line::

    DIE_AREA='0 0 1978.74 1667.36' CORE_AREA='2.76 2.72 1975.70 1664.64' MACRO_CHANNELS='44 80 27 80 75.78'
    CENTRAL_DENSITY=60 MARGIN_DENSITY=60 CHANNEL_DENSITY=15

The region limits had to rise from R09's 58% and 12%, since the cells do not fit the narrower rows at those
limits. The placed design already broke the plan's 60% in ten regions. The floorplan check gave 63.1% to 64.6%
in the central channel and in the west margin, and 54.8% to 55.4% in the east margin.

==================================== ============== ==============
Figure (global route after the tree) R09            R17
==================================== ============== ==============
overflow, met1                       not recorded   3,312
overflow, met2                       3,446          10,832
overflow, met3                       not recorded   1,178
overflow, met4                       not recorded   3,091
overflow, total                      4,791          18,413
gcell edges short of free tracks     1              3,285
worst gcell                          not recorded   257%
==================================== ============== ==============

The router names the south row's mouths: 978 nets must cross the edge of the area from (455.4, 0.0) to (1978.7,
676.2) um, where it counts 682 tracks (``tools/logs/router_lines.rst``).

The central channel itself is light in the congestion map (``r17_congestion.png``). The overflow lies in the
mouths of channels A, B and C, over the whole west margin and at both ends of the east margin. The units picture
(``r17_units.png``) shows why. The lanes past hub C now fill the east margin from end to end beside the
pass-through, and the stitch datapath and the ring fill the west margin at 64%. Both margins run out of vertical
tracks, and channel B's mouth lost half its width. The width is therefore as tightly bound as the height, because
the narrower die takes tracks from the same mouths and margins that limited R10 to R12.

R17 is the fourth attempt at the requirement's outline. The die stays at R09's 2,065.68 x 1,667.36 um, and nothing
from this run went into the flow.
