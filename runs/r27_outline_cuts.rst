R27: the outline with the four RTL cuts, placed by the placer
=============================================================

This is the first of three layouts at the requirement's outline in release 1.1. It takes the RTL cuts of R25 and
R26 together, ``r27_outline_rtl.patch`` beside this record (the two patches merged, with the buffers' load and
search address ports joined in the top level). Synthesis gave 39,515 cells, the bench's twelve runs passed
(``signoff run --only lock,design,bench``) and the synthesized netlist is equal to the patched RTL (``make
equiv-synth``, exit 0). The layout follows R12, the best of the earlier attempts, so that the change from R12 is
the RTL alone: die 2,065.68 x 1,591.20 um, central channel 217.2 um with the central straps' via stacks taken out,
columns 44, 80, 114, 80 and 75.72 um, the fitter fenced into the wide channel B, and the flow as committed
otherwise::

    DIE_AREA='0 0 2065.68 1591.20' CORE_AREA='2.76 2.72 2062.64 1588.48' MACRO_ROW_PAIR=same
    POST_PDN_TCL=flow/pdn_feeds.tcl MACRO_CHANNELS='44 80 114 80 76' CENTRAL_DENSITY=66 CHANNEL_DENSITY=12
    CHANNEL_B_DENSITY=60 MARGIN_DENSITY=60 UNIT_REGIONS='pass_in pass_out output channel_b_north channel_b_south'

R12's channel limit of 8% left the top level 3,087 um2 short at global placement with the larger netlist, so the
channels took 12%.

============================================ ============== ==============
Figure (global route after the tree)         R12            R27
============================================ ============== ==============
overflow of the adjusted capacity, tracks    10,693         8,950
gcell edges short of free tracks             139            101
tightest area                                not recorded   (2028.6, 910.8) um, 152%
share of the die above 100%                  not recorded   7.5%
setup slack after the tree (flow, ss)        +1.280 ns      +0.674 ns
============================================ ============== ==============

The router stops at the north-east corner: 316 nets must cross the edge of the area from (1573.2, 903.9) to
(2065.7, 1591.2) um, which holds c3's north macro and the east margin's north half, and it counts 214 tracks there
(``tools/logs/router_lines.rst``). The congestion map (``r27_congestion.png``) has three hot places: the central
channel under c2, between channel B and hub C, and the east margin's and the west margin's ends at the central
channel. The units picture (``r27_units.png``) shows why. The lane row fills the central channel from c1 to the east
edge and then runs down and up the whole east margin, and the fitter in channel B reaches the lanes and both hubs
through channel B's two mouths.

Wire budget of this placement (``flow/wire_budget.py --place-from-def`` on the clock tree's DEF, floorplan
``outline_wide_b``):

   ==================================== ===== ========== ====== ====== ==== ============== =================
   Cut                                  Nets  Clock nets Tracks Budget Use  Against budget Before adjustment
   ==================================== ===== ========== ====== ====== ==== ============== =================
   central, west margin | c0            470   3          482    361    98%  over by 109    725
   central, c0 | channel A              429   4          482    361    89%  over by 68     725
   central, channel A | c1              515   5          482    361    107% over by 154    725
   central, c1 | channel B              801   3          482    361    166% over by 440    725
   central, channel B | c2              1,224 4          482    361    254% over by 863    725
   central, c2 | channel C              1,647 7          482    361    342% over by 1,286  725
   central, channel C | c3              1,201 12         482    361    249% over by 840    725
   central, c3 | east margin            929   14         482    361    193% over by 568    725
   west margin, south mouth             306   2          99     74     309% over by 232    137
   channel A, south mouth               252   5          180    135    140% over by 117    247
   channel B, south mouth               382   2          262    196    146% over by 186    358
   channel C, south mouth               297   7          179    134    166% over by 163    246
   east margin, south mouth             619   7          177    132    350% over by 487    242
   west margin, north mouth             149   2          99     74     151% over by 75     137
   channel A, north mouth               246   4          180    135    137% over by 111    247
   channel B, north mouth               383   1          262    196    146% over by 187    358
   channel C, north mouth               404   5          179    134    226% over by 270    246
   east margin, north mouth             407   8          177    132    230% over by 275    242
   south row, channel A to east margin  1,138 18         798    598    143% over by 540    1,093
   north row, channel C and east margin 766   12         356    267    215% over by 499    488
   ==================================== ===== ========== ====== ====== ==== ============== =================

The cuts account for the router's findings. The central cuts under c2 carry 1,201 to 1,647 nets against 725 tracks
before adjustment, because the lanes fold into the east margin and their chain, feeds and selects cross the channel
two or three times. The east margin's mouths carry 407 and 619 nets against 242 tracks. The RTL cuts removed about
one net in six of the overflow, but the placer's own choices decide most of the rest, so R28 fences the units by
the budget's map.
