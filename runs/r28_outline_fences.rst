R28: the outline with units fenced by the wire budget's map
===========================================================

R27 left the placer to choose, and its lane row folded down and up the east margin while the fitter in channel B
reached both hubs through channel B's mouths. R28 takes the same netlist (R27's patch) and places the units by a
map that we chose with the wire budget, at the columns of the release floorplan (80, 80, 54, 80 and 100 um) and
R27's die:

* the lane row, both read stages, the fitter's input stage, the feed select, the reduction, the search schedule,
  the loader, the stream input, the link's receiver, the stitch geometry and the output stream in the central
  channel, which is not fenced
* each stitch pixel's pipeline in one half of the west margin, the register ring in channel A's north half, the
  sequencer in channel B's south half and the median in its north half
* the fitter's products in the east margin's south half, its sums, solver and the link's sender in the north half
* channel A's south half and both halves of channel C empty but for the capture flip-flops, as in R22

Every region that holds a fenced unit is fenced (``UNIT_FENCES``, written by ``flow/wire_budget.py
--write-fences`` from the map ``r28_unit_map.json`` beside this record and the patched RTL's netlist into the file
FENCES below), so the placer keeps all other cells out of it and places them in the central channel::

    DIE_AREA='0 0 2065.68 1591.20' CORE_AREA='2.76 2.72 2062.64 1588.48' MACRO_ROW_PAIR=same
    POST_PDN_TCL=flow/pdn_feeds.tcl CENTRAL_DENSITY=70 CHANNEL_DENSITY=60 MARGIN_DENSITY=80
    UNIT_REGIONS='pass_in pass_out output' UNIT_FENCES=FENCES GPL_TIMING_DRIVEN=0

The limits had to rise to let the fenced regions and the central channel hold their cells: the first try stopped
with the east margin's north half 605 um2 short at 70%. The router's timing-driven global placement stopped with an
internal error (an index out of bounds in the placer) once thirteen regions were fenced, so the second global
placement ran without timing drive. The tool's failure is recorded here and the run went on without it.

===================================== ======================== =======================
Figure (global route after the tree)  R27                      R28
===================================== ======================== =======================
overflow of the adjusted capacity     8,950                    31,271
gcell edges short of free tracks      101                      2,750
tightest area                         (2028.6, 910.8) um, 152% (82.8, 1421.4) um, 182%
share of the die above 100%           7.5%                     14.5%
setup slack after the tree (flow, ss) +0.674 ns                +0.314 ns
===================================== ======================== =======================

Wire budget of the map, and of the placed layout (``--place-from-def`` on the clock tree's DEF):

   ==================================== ========== ====== ====== =================
   Cut                                  Budget map Placed Tracks Before adjustment
   ==================================== ========== ====== ====== =================
   central, west margin | c0            436        268    482    725
   central, c0 | channel A              805        591    482    725
   central, channel A | c1              708        662    482    725
   central, c1 | channel B              937        740    482    725
   central, channel B | c2              930        712    482    725
   central, c2 | channel C              758        673    482    725
   central, channel C | c3              655        504    482    725
   central, c3 | east margin            356        179    482    725
   west margin, south mouth             261        275    187    256
   channel A, south mouth               100        123    178    245
   channel B, south mouth               139        136    117    161
   channel C, south mouth               100        116    179    246
   east margin, south mouth             322        262    234    320
   west margin, north mouth             217        240    187    256
   channel A, north mouth               324        313    178    245
   channel B, north mouth               86         63     117    161
   channel C, north mouth               100        103    179    246
   east margin, north mouth             376        345    234    320
   south row, channel A to east margin  661        634    708    972
   north row, channel C and east margin 476        447    413    566
   ==================================== ========== ====== ====== =================

By the budget this layout is better than R27: its central cuts carry 268 to 740 nets where R27's carried 429 to
1,647, and its mouths about as many as R27's. The router found it more than three times worse. The router names the
middle of the block: 1,315 nets must cross the edge of the area from (579.6, 0.0) to (1455.9, 1591.2) um, which
holds c1, channel B and c2, for 1,056 tracks, and its tightest area is the west margin's north half beside c0, where
a stitch pixel's pipeline fills the margin at 60%. The congestion map (``r28_congestion.png``) is black over the
whole central channel from c0 to c2 and in channel A's north half, and the units picture (``r28_units.png``) shows
the lane row filling the central channel from the west margin to the east margin at the 70% limit.

The budget counts only the nets that cross a cut. At the outline the lane row with its feeds and selects fills the
central channel, and its own wires, inside each region, take the tracks that the crossing nets would need. A map
that keeps every net's crossings low therefore packs the lanes denser and loses more than it gains. The budget is
a lower bound on each cut's demand and not a prediction of global routing.
