R11: the 44% outline with a wide channel B for the fitter
=========================================================

R10 showed that at the 44% outline the channels take the units that the central channel cannot hold, and that the
solver, the median, the search schedule and some lanes straddle the channel mouths. R11 rearranges the columns so
that channels A and C hold only their SRAMs' capture and write cells, and the fitter gets a column of its own in
channel B, which faces only the tied-off port-1 edges.

Before the run we counted what the mouths must carry. Each half of channel A or C brings about 154 nets of its two
SRAMs' port 0 to the central channel (64 captured bits, two write buses, two addresses, controls), and an 80 um
mouth offers about 185 tracks on met2 and met4 after the router's adjustments, so those channels stay at 80 um with
8% density. Channel B, widened from 54 to 114 um, offers about 270 tracks a mouth for the fitter's operands,
products and sums (about 170 nets at the south mouth, 160 at the north). The margins give up the width: west 44 um
(the ring's 36 pins still fit on the north edge) and east 76 um (72 pass-through pins a side).

The run kept R10b's feeds and set::

    MACRO_CHANNELS='44 80 114 80 76' CENTRAL_DENSITY=66 CHANNEL_DENSITY=8 CHANNEL_B_DENSITY=60 MARGIN_DENSITY=60
    UNIT_REGIONS='pass_in pass_out output channel_b_north channel_b_south'

with the solver, the sums and the previous g and o fenced in channel B's north half (61% of its rows) and the
multipliers with their pipeline in the south half (53%); ``flow/regions.tcl`` names the places and
``flow/placement.tcl`` takes CHANNEL_B_DENSITY. Three earlier tries stopped before global routing and are not
counted as attempts: the median did not fit channel B's north half, the rows outside the fenced places lacked
446 um2 at a central density of 64%, and a 70 um east margin had 68 pin slots for 72 pass-through pins.

==================================== ============== ==============
Figure (global route after the tree) R10b           R11
==================================== ============== ==============
overflow, met1                       5,604          5,243
overflow, met2                       8,245          9,442
overflow, met3                       2,207          1,710
overflow, met4                       2,667          2,330
overflow, total                      18,723         18,725
gcell edges short of free tracks     4,210          354
worst gcell                          484%           158%
==================================== ============== ==============

The mouths of channels A and B cleared and the worst gcell fell from 484% to 158%, but the total stayed the same,
because the demand moved (``r11_congestion.png``, ``r11_units.png``). Both buffers' read stages and the fitter's
input stage now sit at channel B's mouth in the middle of the central channel, and from each hub 128 captured bits
for the fitter and 112 bits of lane feed run along the channel between the hubs, the cut that the plan's DR-12
warned about. The rest lies at the central band's ends in the margins, where lanes and the stitch datapath fill
them, and at channel C's mouths. The router counts 1,115 nets that must cross the edge of the area from (1173.0,
0.0) to (2065.7, 903.9) um and 915 tracks across it.

No flow setting removes the 128 captured bits a hub: the fitter needs both buffers' words, wherever it stands. The
next attempt (R12) is the RTL cut that the plan named for this, the rescan words on the lane feed's wires.
